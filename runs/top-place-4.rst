============================================
top-place-4: pipelined drain stall and pick
============================================

The top was synthesized and placed again (ORFS, 4 threads) on the views of
the routed partition from port-route-2, which carry its real clock tree, with
the drain stall registered near its loads and the row pick of each port held
in a register. The picture uses the colours of top-place-3: partitions (blue),
SRAM columns (grey), staging logic (yellow), drain channels (green),
completion counters (red) and the register file (violet).

.. image:: img/top-place-4.png
   :width: 300

1 Cause
=======

Timed again by the placed report's script on the routed partition's views,
the placed database of top-place-3 no longer fails at the partition inputs. Its
worst core_clk paths all start at the drain stall ``hold`` of channel 3, a
register in the output stage at the fabric pins::

    Clock core_clk, worst setup slack -235.4 ps
        -235.4  14 levels  u_drain3.u_output/hold$_SDFF_PN0_/QN -> u_drain3.u_spine_stage.out_valid$_SDFF_PN0_/D
        -230.1  13 levels  u_drain3.u_output/hold$_SDFF_PN0_/QN -> u_drain3.u_spine_stage.u_beat.u_gate.u_icg/ENA
        -212.8  13 levels  u_drain3.u_output/hold$_SDFF_PN0_/QN -> u_drain3.u_address.u_gate.u_icg/ENA
         -59.5  15 levels  u_drain3.u_output/hold$_SDFF_PN0_/QN -> u_staging7.u_slots.row_valid[95]$_SDFF_PP0_/D

``hold`` stalled every stage of the channel in the same cycle, so one net ran
from the fabric edge to the spine stage and on to the row pick of ports 6 and
7, over 600 um away, and through the pick into the clear of the row-valid
bits (197 failing endpoints). It arrived at the spine stage's valid register
1,091 ps after the clock, through eleven buffers. The row pick itself missed
by 14 ps from the row-valid bits to the drain's read tag, because the lowest
valid row of each slot, the round robin over slots and ports, the drain's
issue and the row-valid clear all fell in one cycle, across the two staging
units of a pair.

2 Fix
=====

The output stage now has a skid of two entries, written in order with a head
pointer, and sets ``hold`` when two or more of the output register and the
skid entries are full. The SRAM output stage and the spine stage each keep
their own registered copy of ``hold`` (a ``dce_local_copy``, so that
synthesis does not merge them) and stall on it, as does the output stage to
know when the spine moved. The wire from the fabric edge then has a whole
cycle, and the spine stops one cycle after ``hold`` rises, which the second
skid entry absorbs. The skid enables no longer see ``fab_ready`` or the beat
drop, which only decide whether the written entry is live.

The row pick of each port is now a register. ``dce_slots`` forms the next
row-valid bits and the next pick both for an issue and for no issue, from
registers only, and the drain's issue selects between them at the edge. The
pick register always equals the pick that the old logic made from the same
row-valid bits in the same cycle, so the drain order and DRAIN_LATENCY = 7
are unchanged. Nothing that the interface specification states changed.

Three checks were run on the new RTL. A random co-simulation of the new and
the previous ``dce_slots`` (Verilator, 400,000 cycles for each of three seeds,
with resets, aborts and releases) compared every output in every cycle, with
no mismatch. A random test of ``dce_drain_output`` behind a stage that stalls
one cycle late (300,000 cycles with random ``fab_ready`` and drops) found
every kept beat presented once, in order and unchanged while waiting. Each
check failed on a copy with a deliberate fault: the issue case's round robin
started from the old slot (mismatch at cycle 12), and ``hold`` set only when
all three entries were full (7,060 errors, beats lost). The top bench passes
(``signoff run signoff/dce_top.toml -j 2 --only bench``: 33 of 33 items,
``bench_port_gbps`` 106.14, ``bench_latency_cycles`` 15.56, as before).
``make top-check`` passes its 32 checks (utilization 53.2% over the L).

3 Results
=========

The figures below come from the placed databases with placement parasitics
and ideal clocks, at the slow corner in func mode, both timed on the routed
partition's views. Slack is in ps.

==============================================  ==============  ==============
Figure                                          top-place-3     top-place-4
==============================================  ==============  ==============
cells placed (taps left out)                    54,822          70,792
flops                                           10,735          12,027
buffers and inverters                           16,774          19,583
other logic                                     27,157          39,022
SLVT share                                      9.5%            12.3%
cell area after the scan swap (um\ :sup:`2`)    7,206           9,118
utilization over the L                          52.1%           53.2%
core_clk worst slack                            −235.4          −89.8
core_clk failing endpoints                      224             62
lane0_clk worst slack                           −6.8            −8.1
lane15_clk worst slack                          −17.8           −37.7
other lane clocks, worst slack                  +4.5            +0.4
hclk worst slack                                +516.5          +441.8
bounded crossings, worst slack                  +316.1          +448.5
total TNS, all clocks                           −5,371          −2,230
==============================================  ==============  ==============

The flops grew by the second skid entry (302 bits in each channel) and the
pick registers. Most of the other new logic is the second set of next-state
and pick logic in the eight slot units, which synthesis does not share
although the two sets differ only in the picked slot.

The failing core_clk groups after the fix are listed below.

==============================================================  =======  ========
Group                                                           Count    Worst
==============================================================  =======  ========
``u_drain*.u_spine_stage.u_beat`` tag to ``u_output/hold``      3        −89.8
``u_staging*.u_command`` to ``u_slots.pick_index``              19       −78.9
``u_regfile.port_index`` to ``response_rdata_held``             1        −75.6
``u_regfile.port_index`` to ``port_stage``                      4        −75.4
``u_staging*.u_slots.set_row`` to ``u_slots.pick_index``        14       −54.7
``u_staging*.u_slots.pick_index`` to ``u_slots.pick_index``     6        −35.7
``u_drain*.u_lookup`` to ``u_drain*.u_address``                 8        −31.7
``u_drain*.u_read_tag`` to ``u_drain*.u_lookup``                6        −21.1
``u_staging*.u_command`` to ``u_slots.pick_valid``              1        −2.7
==============================================================  =======  ========

The report of the new database starts as follows::

    Clock core_clk, worst setup slack -89.8 ps
         -89.8  17 levels  u_drain0.u_spine_stage.u_beat.q[261]$_DFF_P_/QN -> u_drain0.u_output/hold$_SDFF_PN0_/D
         -78.9  19 levels  u_staging0.u_command/q[8]$_SDFF_PN0_/QN -> u_staging0.u_slots.pick_index[0]$_SDFF_PN0_/D
         -78.8  17 levels  u_drain1.u_spine_stage.u_beat.q[261]$_DFF_P_/QN -> u_drain1.u_output/hold$_SDFF_PN0_/D
         -75.6  16 levels  u_regfile.port_index[1]$_SDFFE_PN0P_/QN -> u_regfile.response_rdata_held[0]$_SDFFE_PN0P_/D

The worst path takes the beat's tag from the spine stage through the drop
compare beside it, then through four wire buffers (to 697 ps) into the output
stage, and on through the skid's next state into ``hold``.

4 Open
======

The target of 47 ps for core_clk is missed by the three groups at the top of
the table. ``hold`` may be set from the beat's valid bit alone, without its
drop, because a stall one cycle too long on a dropped beat costs nothing,
and that takes the drop compare off the worst path. The pick paths start at
the abort compare of the slot tags and at the row-valid set decode, and would
shorten if the abort compare were registered or if the pick of the three
slots that an issue does not touch were shared between the two cases, which
would also remove most of the added logic. The register file paths were not
failing in top-place-3 and moved with its placement. ``lane15_data[49]``
misses by 37.7 ps, within the 60 ps target, and the other lane inputs meet.

The row-valid Murphi model still describes the previous stall rule (the
drain issues only while the read stage and a two-entry skid hold at most one
beat between them) and was not run against the new one.

5 Not checked
=============

No clock tree, routing or hold repair was run at the top, and placement does
not repair setup, so the slacks above are before any timing repair. Coverage,
mutants, gate simulation, equivalence, crossings and ``make model`` were not
run on the new RTL. The cell counts were not judged against the size ceiling
of the top's limits.

6 Not adopted
=============

The sign-off tool's size check was run on this synthesis afterwards: 56,358
cells against the ceiling of 45,000 (1.5 times the 30,000 planned), where the
RTL of top-place-3 gives 41,708 and passes::

    FAIL  size    fail cells: 56358 cells (at most 45000), buffers and ties aside; 30000 planned

The RTL of this run was therefore not committed, and the top stays at the
RTL of top-place-3. The next attempt keeps the registered copies of ``hold``
with the two-entry skid and shares the pick of the untouched slots, as
section 4 proposes, so that the pick logic is not duplicated.

==================================================
top-place-5: local stall copies within the ceiling
==================================================

The top was synthesized and placed again (ORFS, 4 threads) on the views of the
routed partition from port-route-2, as in top-place-4. The RTL keeps the
registered copies of the drain stall and the two-entry skid of top-place-4,
keeps the combinational row pick of top-place-3, and stores two wide drain
stages inverted. The picture uses the colours of top-place-3: partitions
(blue), SRAM columns (grey), staging logic (yellow), drain channels (green),
completion counters (red) and the register file (violet).

.. image:: img/top-place-5.png
   :width: 300

1 Cause
=======

The RTL of top-place-4 reached −89.8 ps but failed the size check with
56,358 logic cells against the ceiling of 45,000. Each unit was synthesized
alone with the flow's mapping script to find the growth. The counts below
leave out buffers and count one instance of each unit.

=====================  ===========  ===========  ===========  =========
Unit                   Instances    top-place-3  top-place-4  This run
=====================  ===========  ===========  ===========  =========
``dce_slots``          8            1,463        2,767        1,463
``dce_drain``          4            4,462        5,437        4,640
=====================  ===========  ===========  ===========  =========

The slot units carried the second set of next-state and pick logic, about
10,400 cells in all. The second skid entry cost about 975 cells per channel, a third
of them inverters. The kit's flops have only a QN output, so every wide stage
that feeds a register or a pin directly gets an inverter on each bit, and the
second entry added a 302-bit inverter row as well as its flops and its share
of the output select.

2 Fix
=====

The drain keeps the stall of top-place-4. The output stage registers
``hold``, the SRAM output stage and the spine stage each stall on their own
registered copy, and the two-entry skid takes the two beats that can still
arrive. ``hold`` is now counted from the beat's valid bit and the skid's live
bits without the abort and release compares, which took the spine stage's tag
compare off the path into ``hold``. A dropped beat can then stall the spine
one cycle longer, only while ready is low or the skid holds a beat.

The row pick is the committed one. The drain's issue now follows the SRAM
output stage's registered copy of ``hold``, so the path into the pick starts
at that register and no longer carries the wire from the fabric edge in the
same cycle. The pick register with its duplicated next state is therefore not
needed. For channel 3 the copy was placed near the corner of the L, about 380
um from the pick of ports 6 and 7, and none of its paths fails. The pick order and
DRAIN_LATENCY = 7 are therefore those of top-place-3 by construction.

``dce_gated_register`` takes a parameter ``INVERTED`` that stores the
complement. The spine stage and the fabric output register use it, so the
beat goes from the SRAM output stage through the spine stage and the skid to
the fabric pins with no inverter on each bit. This brought the drain channel
from 5,437 to 4,640 cells.

The output stage was checked alone behind a stage that stalls one cycle late
(300,000 cycles for each of three seeds, random ``fab_ready`` and released
beats). Every kept beat was presented once, in order, and held while waiting.
The same test failed on a copy in which ``hold`` needed all three entries
full (7,063 errors, 115,761 beats pushed and 104,778 received). Nothing that
the interface specification states changed.

3 Results
=========

The size check was run right after synthesis and passes::

    PASS  size         2 of 2 items passed, 39 s
            note: cells inside dce_port are not counted
    figures: synth_cells=46978

Its report gives 42,119 logic cells (buffers and ties aside) and 11,963
registers.

The top bench passes on the final RTL (``signoff run signoff/dce_top.toml -j 2
--only bench``: 33 of 33 items, ``bench_port_gbps`` 106.14,
``bench_latency_cycles`` 15.56, as before). ``signoff run --only design``
passes, and ``make top-check`` passes its 32 checks (utilization 52.5% over
the L).

The placed figures below come from the placed databases with placement
parasitics and ideal clocks, at the slow corner in func mode, all timed on the
routed partition's views. Slack is in ps.

==============================================  ===========  ===========  ===========
Figure                                          top-place-3  top-place-4  top-place-5
==============================================  ===========  ===========  ===========
logic cells at the size check (at most 45,000)  41,708       56,358       42,119
cells placed (taps left out)                    54,822       70,792       56,628
flops                                           10,735       12,027       11,963
buffers and inverters                           16,774       19,583       16,132
other logic                                     27,157       39,022       28,373
SLVT share                                      9.5%         12.3%        10.9%
cell area after the scan swap (um\ :sup:`2`)    7,206        9,118        7,767
utilization over the L                          52.1%        53.2%        52.5%
core_clk worst slack                            −235.4       −89.8        −38.3
core_clk failing endpoints                      224          62           45
lane0_clk worst slack                           −6.8         −8.1         −8.7
lane15_clk worst slack                          −17.8        −37.7        −15.9
other lane clocks, worst slack                  +4.5         +0.4         +5.4
hclk worst slack                                +516.5       +441.8       +451.7
bounded crossings, worst slack                  +316.1       +448.5       +242.6
total TNS, all clocks                           −5,371       −2,230       −600.7
==============================================  ===========  ===========  ===========

The report of the new database starts as follows::

    Clock core_clk, worst setup slack -38.3 ps
         -38.3  13 levels  u_drain3.u_read_tag.q[22]$_DFF_P_/QN -> u_drain3.u_lookup.q[52]$_DFF_P_/D
         -26.8  13 levels  u_drain3.u_read_tag.q[22]$_DFF_P_/QN -> u_drain3.u_lookup.q[48]$_DFF_P_/D
         -25.9  14 levels  u_staging4.u_slots.row_valid[12]$_SDFF_PP0_/QN -> u_staging5.u_slots.row_valid[96]$_SDFF_PP0_/D
         -24.0  14 levels  u_staging4.u_slots.row_valid[12]$_SDFF_PP0_/QN -> u_staging5.u_slots.tag_valid[3]$_SDFFE_PP0P_/D

The failing core_clk groups are listed below.

==============================================================  =======  ========
Group                                                           Count    Worst
==============================================================  =======  ========
``u_drain*.u_read_tag`` to ``u_drain*.u_lookup``                18       −38.3
``u_staging*.u_slots.row_valid`` to ``u_slots.row_valid``       22       −25.9
``u_staging*.u_slots.row_valid`` to ``u_slots.tag_valid``       2        −24.0
``u_staging*.u_slots.row_valid`` to ``u_slots.issued``          2        −23.4
``u_regfile.port_index`` to ``u_regfile.port_stage``            1        −7.1
==============================================================  =======  ========

The worst path carries the read stage's copy ID from the pick of ports 6 and 7
through five placement buffers (535 ps) to the copy table decode beside the
register file. The second group is the pick loop across a port pair, from
the row-valid bits of one port through the drain's port choice to the
row-valid clear of the other. The target of 47 ps for core_clk and 60 ps for
the lanes is met. ``lane15_data[49]`` is the worst lane input at −15.9 ps.

4 Open
======

The copy ID wire of channel 3 and the pick loop are the next paths, and are
left to timing repair after the clock tree. The row-valid Murphi model still
describes the one-entry stall rule of top-place-3 and was not run against the
two-entry skid.

5 Loop fix
==========

After this run the mutant check found a combinational loop in the output
stage: the skid's live bits were assigned through computed indices without
a default (run mutants-2, section 5). The bits now get a default of 0,
which changes no function. The figures above are those of the RTL before
the fix. The top was then synthesized and placed again on the fixed RTL (8
threads, same views), and placement moved the worst paths::

    Clock core_clk, worst setup slack -57.8 ps
         -57.8  11 levels  u_regfile.port_index[0]$_SDFFE_PN0P_/QN -> u_regfile.port_stage[1]$_DFF_P_/D
         -33.6  12 levels  u_drain3.u_read_tag.q[24]$_DFF_P_/QN -> u_drain3.u_lookup.q[43]$_DFF_P_/D

On the committed RTL the placed top reads core_clk −57.8 ps (6.1% of the
period, against the 5% aim), lane15_clk −34.3 ps and lane0_clk −20.6 ps
(within 60 ps), with 56,441 cells placed, 15,925 of them buffers and
inverters, and 10.9% SLVT. The register file's port index to its port
stage is the path that moved; it read −7.1 ps in the first placement.

6 Not checked
=============

No clock tree, routing or hold repair was run at the top, and placement does
not repair setup, so the slacks above are before any timing repair.
Coverage, mutants, gate simulation, equivalence, crossings and ``make model``
were not run on the new RTL. The output stage test is a scratch test outside
the repository and is not part of the bench.

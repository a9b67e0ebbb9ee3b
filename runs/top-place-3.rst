=====================================================
top-place-3: core reset tree and the top's long paths
=====================================================

The top was synthesized and placed again (ORFS, 4 threads) on the same
partition abstract as top-place-2, with the core reset distributed as a tree
of registers, the units' command copies and the drain output stage kept as
modules through synthesis, the register file's address decoded into
registers, and each drain spine stage placed halfway along its spine. The
picture shows the partitions (blue) in the long leg, the SRAM columns (grey),
staging logic (yellow), drain channels (green), completion counters (red) and
the register file (violet).

.. image:: img/top-place-3.png
   :width: 300

1 Cause
=======

In top-place-2 one register, ``core_reset_stage[1]``, drove the synchronous
reset of the top's registers and the ``core_rst_n`` pins of all eight
partitions. Repair built a tree of 9 and 10 buffer levels across the L, and
the reset reached the partition pins 398 to 584 ps after the clock, against
the partition's budget of 150 ps. Copies of the last stage for each partition
had been merged again by flat synthesis, which folds registers with equal
inputs into one.

With the reset paths set aside, top-place-2 still had 1,750 failing core_clk
endpoints, led by these::

    -253.6  u_regfile.access_addr[1]        -> u_regfile.read_stage[2]
    -239.4  u_staging2.local_abort_copy[1]  -> u_staging6.u_slots.abort_pending
    -226.6  u_drain3.u_output.u_skid.q[..]  -> u_drain3.u_output.skid_valid

The same merge had folded the copies of the abort and release commands that
each staging unit and drain channel keeps for itself into one register set,
so every abort compare crossed the L. The register file's address fanned out
undecoded over the copy table and the completion counters through about 370
ps of buffers. The drain output stage's registers were moved to the fabric
pins before repair, but its gates, which synthesis had left without the
stage's name, stayed where global placement had put them.

2 Fix
=====

The reset keeps CORE_RESET_STAGES = 2 after ``u_core_rst_sync``: one root
register drives 22 leaf registers, and each leaf drives one group of loads,
so every part still leaves reset in the same cycle. The leaves are instances
of ``dce_reset_leaf``, which carries the keep_hierarchy attribute. Yosys
keeps such a module as its own cell through ``synth -flatten``, so
``1_2_yosys.v`` holds 22 leaf modules of one flop and its output inverter
each, and OpenROAD links them flat under their instance names. Before
repair, ``reset_leaves.tcl`` moves each partition's leaf beside the
partition's ``core_rst_n`` pin. The tree after placement is listed below
(loads counted through repair buffers).

=====================================  ======  ======  ==============  ============
Register                               Count   Loads   Buffer levels   Farthest
=====================================  ======  ======  ==============  ============
root ``core_reset_root``               1       23      10              to port 7
leaf of a partition                    8       1       0               beside pin
leaf of a staging unit                 8       48-54   1-2             36-124 um
leaf of a drain channel                4       63-65   3-4             214-319 um
leaf of the completion counters        1       860     2               67 um
leaf of the register file and slave    1       326     4               230 um
=====================================  ======  ======  ==============  ============

The root's 23rd load is the scan input of the next flop on its chain.

The units' command copies use ``dce_local_copy``, kept the same way: one in
each staging unit and two in each drain channel, for the read side and the
output side, each with its own release window. ``dce_drain_output`` is kept
as a module, so that ``output_stage.tcl`` moves all of its cells. The
register file decodes the held request address into registers when it
captures the request, and registers its wide selects (copy table and port
counters) at the end of the access cycle, so the AHB handshake keeps its
length. A first version decoded in an extra core cycle and failed the
bench's deskew run, whose overflow check depends on the register latency::

    BENCH FAIL 6387000 overflow: PORT_STATUS of port 0 reads 00000003, expected
    lane a unlocked, the other locked, link down and a deskew error

The lane and link status bits are sampled once more beside the register
file, so PORT_STATUS shows them one core cycle behind the staging units.

``spine_stage.tcl`` moves each channel's spine stage registers, their output
inverters and its clock gate halfway along the route from the SRAM output
stage to the output stage. Global placement had left channel 3's beside its
SRAMs, 470 um short of the output stage. Global placement's timing-driven
buffers on the narrow nets of the moved cells (1,644 of them) are removed
before repair, because left in place they drew the moved nets back across
the die: one spine bit of channel 3 read −810.6 ps that way in an
intermediate run. Wide nets keep theirs, because removing every placement
buffer made the staging units' row pick about 200 ps slower in another.

The top bench passes on the final RTL (``signoff run signoff/dce_top.toml -j
2 --only bench``: 33 of 33 items, ``bench_port_gbps`` 106.14,
``bench_latency_cycles`` 15.56). ``make top-check`` passes its 32 checks
(utilization 52.1% over the L).

3 Results
=========

The figures below come from the placed database with placement parasitics
and ideal clocks, at the slow corner in func mode. Slack is in ps. The
partition inputs are timed against the placed abstract, whose clock pin
carries a minimum clock tree path of 829 ps, so their required times lie near
zero and they are listed apart from the top's own registers.

==============================================  ==============  ==============
Figure                                          top-place-2     top-place-3
==============================================  ==============  ==============
cells placed (taps left out)                    56,266          54,822
flops                                           10,405          10,735
buffers and inverters                           19,160          16,774
SLVT share                                      7.0%            9.5%
cell area after the scan swap (um\ :sup:`2`)    7,044           7,206
``core_rst_n`` arrival at the partition pins    398 to 584      64 to 124
``core_rst_n`` into the lane domains (600 ps)   −113.7          +346.6
reset root to the leaves, worst slack           −               +92.9
core_clk, top registers, worst slack            −403.7          −235.4
core_clk, top registers, failing endpoints      1,801           224
core_clk, top registers, TNS                    −222,370        −5,333
core_clk, partition inputs, worst slack         −895.8          −435.5
core_clk, partition inputs, TNS                 −9,910          −5,832
lane words into the partitions, worst slack     −229.5          −70.9
fabric outputs, worst slack                     +247            +222.2
credit outputs, worst slack                     +3,325          +3,333.4
hclk worst slack                                +528.2          +516.5
total TNS, all clocks                           −288,819        −31,997
==============================================  ==============  ==============

The worst paths of the top's own registers after the fix are listed below,
with the number of failing endpoints of each group.

==============================================================  =======  ========
Group                                                           Count    Worst
==============================================================  =======  ========
``u_drain3.u_output/hold`` to channel 3's spine stage enables   3        −235.4
``u_drain*.u_output/hold`` to the staging units' row pick       215      −59.5
``u_drain*.u_spine_stage`` to the output stage controls         5        −49.5
``u_staging*.u_slots.row_valid`` to ``u_drain*.u_read_tag``     1        −13.8
==============================================================  =======  ========

The partition inputs read as follows against the abstract, with the number
of failing pins of each group. The lane words miss by up to 70.9 ps
(``lane15_data[32]``).

::

    -435.5     8 gen_port_reset[*].u_leaf/rst_n_out -> u_portN/core_rst_n
    -137.0     8 u_stagingN.cfg_enable -> u_portN/cfg_enable
    -113.1    32 u_stagingN.u_slots.slot_free[*] -> u_portN/slot_free[*]

4 Open
======

The drain stall ``hold`` is a wide net from the output stage at the fabric
pins back to the issue logic beside the SRAMs. Its placement buffers were
kept, and for channel 3 some of them still stand where the spine stage was
before it moved, so the three spine stage enables of that channel miss by
up to 235 ps. The stall also reaches the row pick of ports 6 and 7 about 60
ps late. Both need the net rebuffered after the move (or timing repair),
not an RTL change. The partition inputs are within their budgets at the pins
(``core_rst_n`` arrives 124 ps after the clock at worst, against 150 ps) and
must be judged again on the partition's view with its clock tree.

5 Not checked
=============

No clock tree, routing or hold repair was run at the top, and placement does
not repair setup, so the slacks above are before any timing repair. Coverage,
mutants, gate simulation, equivalence and crossings were not run on the new
RTL, and the new held-address decode has not been through the crossings
check. The module table of the specification does not list
``dce_reset_leaf`` and ``dce_local_copy`` yet.

==================================================================
clock-trial-1: where the core_clk insertion goes, and what cuts it
==================================================================

``core_clk`` misses its insertion and skew targets across both levels (600
and 100 ps from the top pin at every corner; flat timing of top-route-4
read 792.1 and 389.8 ps at SS). This trial reads where the delay lies on
the layouts of clean-port-4 and top-route-6, and builds the trees of both
levels again from their placed databases with other cells and settings,
to find what the next rebuild should change. No layout of the record was
changed, and no setting of the flow: the trials ran beside them.

1 Method
========

``scripts/tree_trial.tcl`` loads a level's ``3_place.odb``, runs the level's
own ``PRE_CTS_TCL``, swaps the masters listed in ``TRIAL_SWAPS``, and builds
the tree with the tree builder's arguments in ``TRIAL_CTS_ARGS``; at the top
it then builds and balances the partition branch with
``flow/dce_top/partition_clocks.tcl``, as the flow does. It reports the late
``core_clk`` arrival at the registers' clock pins at the slow corner on
placement estimates, with clock wires estimated as M5, as the flow's tree
stage does. There is no legalization, no timing repair and no port clock
step, so its figures compare trials with each other, not with a flow
stage: on the partition its flow settings read 326.8 to 358.7 ps, where
the routed partition reads about 300 to 348 ps; at the top they read the
registers' mean 74 ps later than the flow's tree step on the same database
(662 against 588 ps before the branch is balanced). Each trial ran on one
thread, beside the top's detailed route, in about a minute for the
partition and twelve for the top.

2 Where the delay lies
======================

On the routed partition (clean-port-4, SS, its own parasitics), the latest
register is ``u_flit_fifo.g_entry[4].word[105]`` at 347.8 ps: pin 24 ps,
the clock entry mux (AO21x2) 36 ps, the root and two levels 86 ps, the
clock gate 21 ps, and four levels under the gate 131 ps. Most registers lie
between 320 and 340 ps (6,200 of 8,292). Ungated registers are brought to
the gated branches by delay buffers: in the trials their path runs through
five of them.

On the top after its tree (top-route-6, SS, placement estimates), the
partition pins are clocked at 370 ps (the flow's own figure), through the
pin, a repeater and the branch of three levels (arms of 76 to 108 ps each)
and the BUFx4 that the port clock step puts beside a clock pin over
55 ps (121 ps of edge at the pin). The
partitions' registers follow by about 310 ps. The top's own registers
start at 588 ps, so the balance step put three buffers ahead of the top's
tree to wait for the partitions (``partition_clock_pad_0`` to ``_2``,
75 ps), and the output skids sit deepest, under their clock gates and the
port clock taps.

3 Partition trials
==================

Late ``core_clk`` arrival at the registers, ps, slow corner:

============================================  ========  =====  =====  =====
Tree (BUFx12 LVT unless named)                Buffers   Min    Mean   Max
============================================  ========  =====  =====  =====
flow settings                                 1,485     326.8  344.0  358.7
clusters of 30 sinks, 60 um                   713       274.6  330.4  358.7
clusters of 50 sinks, 80 um                   615       314.2  333.2  356.0
100 um between buffers                        1,485     316.0  331.3  344.8
ICGx4 for ICGx1                               1,485     324.4  341.7  358.7
balance_levels, or one clustering level       1,485     326.8  344.0  358.7
BUFx12 SLVT                                   1,463     291.9  305.7  318.7
BUFx12, entry mux and clock gates SLVT        1,461     276.8  290.5  307.1
BUFx24, BUFx16f, BUFx12 SLVT                  1,034     275.4  290.8  303.1
BUFx16f and BUFx12 SLVT                       1,038     243.0  265.8  282.9
the same, clusters of 30 sinks, 60 um         715       230.8  266.3  279.9
the same, ICGx2 SLVT                          713       223.6  259.2  278.1
the same, ICGx4 SLVT                          712       222.8  258.3  278.1
the same as ICGx2, 100 um between buffers     698       223.6  259.3  278.1
============================================  ========  =====  =====  =====

From the row of the SLVT entry mux and clock gates on, every trial keeps
those swaps. SLVT clock cells and BUFx16f take about 80 ps off the partition, and
clusters of 30 halve the buffer count. Below about 260 ps mean the
structure binds: the pin and the entry mux take 70 ps, and the ungated
registers still wait for the gated branches. The lane trees fall from
about 218 to 176 ps with the same cells.

4 Top trials
============

Late ``core_clk`` arrival, ps, slow corner, after the partition branch is
balanced against ``PARTITION_CLOCK_LATENCY``:

==============================================  ===========  ===========  =====  =====
Tree (BUFx12 LVT unless named)                  Partition    Top's        Top    Top
                                                pins         registers    min    max
                                                             (mean)
==============================================  ===========  ===========  =====  =====
flow settings, latency 310                      386.7        697.0        554.6  801.8
BUFx16f and BUFx12 SLVT, branch BUFx16f SLVT,   311.3        617.8        489.9  714.7
mux and clock gates SLVT, latency 310
the same, 150 um between buffers                311.3        619.6        457.0  725.5
the same as the second, gates balanced          309.1        618.4        553.7  768.2
(without -no_insertion_delay)
the same as the second, latency 260             311.3        566.8        439.0  663.8
==============================================  ===========  ===========  =====  =====

Before the balance, the SLVT trial's top registers read a mean of
546.5 ps, against 661.9 ps with the flow's cells. With the partitions at
260 ps (their trial of section 3), both levels' registers would lie
between about 439 and 664 ps: about 140 ps less insertion than with the
flow's cells, but still over 600 ps, and the top's own registers spread
over 225 ps, mostly in the drain (453 to 664 ps) and the staging units
(439 to 650 ps), whose clock gates have subtrees of different depth.
Letting the tree builder balance the gates spread them more (554 to
768 ps), as the tree settings' comment in ``flow/dce_top/backend.mk``
records for an earlier tree.

5 The partition's tree stage with the new cells
================================================

The partition's whole tree stage (``do-4_1_cts do-4_cts``: tree, port
budgets against the built tree, timing repair at both corners, legalization)
then ran on clean-port-4's placed database, on 4 threads, with the tree
cells BUFx16f and BUFx12 in SLVT, clusters of 30 sinks within 60 um, the
clock entry muxes swapped for the SLVT AO21x2 and the clock gates for the
SLVT ICGx2. Against the same stage of clean-port-4 (its 6-thread run), both
read on placement estimates with clock wires as M5, at SS:

=====================================  ===================  ===================
Tree stage                             clean-port-4         trial
=====================================  ===================  ===================
core_clk arrival min / mean / max      327.4 / 346.1 /      225.1 / 260.4 /
                                       361.0 ps             277.7 ps
lane clock arrival max (a, b)          231.0, 237.0 ps      185.5, 187.8 ps
setup misses before repair             7                    0
hold endpoints before repair           3,106                2,439
hold buffers                           3,238                2,627
setup, core_clk / lanes (4_cts.rpt)    +40.1 / +96.2 ps     +39.9 / +62.0 ps
hold at SS, core_clk                   +33.9 ps             +37.6 ps
crossings group, setup at SS           −219.9 ps (78)       +0.6 ps
=====================================  ===================  ===================

The lane inputs keep less setup margin because the lane registers are
clocked earlier against the same input budgets. The trial was not taken to
global route.

6 The top's tree stage with the new cells
=========================================

The top's whole tree stage (``do-4_1_cts do-4_cts``, 4 threads) then ran
on top-route-6's placed database with the tree in SLVT BUFx16f and BUFx12
(the tree builder's ``-buf_list`` braced, since ``CTS_ARGS`` passes it as
one argument), the partition branch in BUFx16f SLVT, the clock entry muxes
in the SLVT AO21x2 and the clock gates in the SLVT ICGx2, on the
partition's present views (``PARTITION_CLOCK_LATENCY`` 310). Against the
same stage of top-route-6, placement estimates, SS:

=====================================  ===================  ===================
Tree stage                             top-route-6          trial
=====================================  ===================  ===================
partition clock pins                   370.4 ps             297.5 ps
top's registers, mean, before the      588.0 ps             479.0 ps
balance
buffers ahead of the top's tree to     3 (80 ps)            7 (121 ps)
wait for the partitions
top's registers, mean, after the       667.9 ps             600.0 ps
balance
port registers' mean after the tree    621.0 ps             556.1 ps
port clock step                        met the window in    left 218 port
                                       round 6 (+26.2 ps)   registers +120 ps
                                                            late after round 5
=====================================  ===================  ===================

The branch and the top's tree are 73 and 109 ps faster; with the
partition's present latency the balance pads the top's tree by 121 ps to
wait for the partitions, so its registers end 68 ps earlier. With the
partition's new tree (about 260 ps) most of that padding goes. The
port clock step came within +30.5 ps by its third round; its fourth moved
a group of 218 port registers' gate taps up the faster tree and made them
later, not earlier, and it ended on that round. The step should keep its
best round and undo a move that does not help. The repair that followed
read −233.4 ps of setup at SS on channel 0's output clock gate enables
(``u_drain0.u_output/u_output.gen_slice[5]``), among the gates whose
taps the port clock step had moved, and the trial was stopped there.

7 What follows
==============

- SLVT clock cells at both levels, with BUFx16f beside BUFx12, clusters of
  30 sinks in the partition, the entry muxes and clock gates in SLVT, the
  partition branch in BUFx16f SLVT, and ``PARTITION_CLOCK_LATENCY`` set to
  the partition's new figure: about 140 ps of insertion at SS in these
  trials. SLVT's share stays far under 28% (about 1,000 clock cells of the
  partition's 32,000).
- The port clock step must judge each tap move and keep its best round
  (section 6) before the top's tree goes to SLVT.
- The port clock step's pin buffer is a BUFx4 (``PORT_CLOCK_CELL``): beside
  a partition's clock pin it drives 35 fF and gives the pin a 121 ps edge,
  slower than the branch buffer it relieves. Partition pins want a BUFx16f
  there.
- That alone does not meet 600 and 100 ps. The top's gated subtrees need
  equal depth (clock gates placed near their registers, and the late ones
  fed from higher up, as the port clock step does for port registers), and
  the partition's ungated registers should not wait for delay buffers.
- None of this has been built through timing repair, routing or sign-off.

=====================================
top-cts-1: the top's first clock tree
=====================================

The placed top of top-place-3 was taken through the clock tree
(``make top-grt``, 6 threads, ``flow/dce_top/backend.mk``) with the routed
partition's views of port-route-2, in a work folder of its own. Before the
tree the 64 SRAM clock pins are taken off their net, and after it each is
joined to the nearest leaf of the register tree that grew from the same net
(``flow/dce_top/sram_clocks.tcl``). The partitions' clock pins are balanced by
the clock tree path that their views give. The picture shows the top after
the tree and its repair.

.. image:: img/top-cts-1.png
   :width: 300

1 Trials of the tree
====================

Three trees were built on the same placement and measured before repair with
``make check-clocks`` (slow corner, placement parasitics, the top's own
registers only). The builder takes the 156 clock gates as macro sinks and
delays the register tree with chains of buffers to meet their subtrees, and
it puts long-wire repeaters on every branch::

    [INFO CTS-0011]  Clock net "clk" for macros has 157 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3244 sinks.
    [INFO CTS-0102]  Path depth 10 - 11

The results are listed below.

==========================================  ==============  =========
Settings                                    Insertion (ps)  Skew (ps)
==========================================  ==============  =========
buffer distance 100 um                      696 to 1,069    373
as above, clusters of 20 within 40 um       670 to 1,018    348
as above, no repair of long clock nets      714 to 1,203    489
==========================================  ==============  =========

The second was kept. After the repair that follows the tree, the same check
reads 702 to 1,249 ps of insertion and 547 ps of skew, the latest sink being
an SRAM clock pin.

2 Timing after the tree
=======================

The figures below are func mode, slow corner unless marked, in ps, from
``flow/common/report_timing.tcl`` on ``4_cts.odb``.

============================  ==========  ==============
Figure                        Worst       Failing / TNS
============================  ==========  ==============
core_clk setup                −134.6      786 / −32.1 ns
lane clocks setup             +160.6      0
hclk setup                    +488.4      0
crossings setup               +225.3      0
core_clk hold, fast           −86.2       143 / −3.0 ns
core_clk hold, slow           −60.0       4
============================  ==========  ==============

The worst setup paths run from the staging row-valid bits to the drain's
read tag and to the SRAM read address, and from the channel-3 output hold
register to a clock gate enable. The clock gates sit near the root of their
subtrees, so their enables see most of the tree's insertion as lost time.
The hold misses are the fabric ready inputs into the output stages.

3 Open
======

The tree misses the 600 ps insertion and 100 ps skew targets by a wide
margin, so the top's clock structure needs to be designed rather than left to
the builder: a trunk from the core clock pin to the register groups, gated
branches built below their gates, and the SRAM pins balanced against the
partitions' write registers. Global routing of this database was started;
detailed routing, GDS and the top's sign-off have not run.

4 Global route
==============

Global routing of this database stopped with overflow after its 30 extra
iterations, though the layers are only 18% used overall::

    M2             1811315        484418           26.74%             6 /  0 / 30473
    M3             2899185        733879           25.31%             0 /  7 / 36501
    Total         14468203       2619669           18.11%            12 / 17 / 71035
    [ERROR GRT-0116] Global routing finished with congestion.

Nearly all of the overflow lies within 50 um of the west edge, over the
partitions, in gcells of zero capacity, and the nets in it are the lane
words. The partitions stand flush with the core's west edge, so no row lies
between a lane pin and its partition, and the input buffer of each lane pin
was placed in the nearest channel between partitions, up to 56 um away::

    port lane15_data[31] at 0 620832 layer M4
      load input2563 BUFx2_ASAP7_75t_L at 9072 565110
         -> u_port7/lane_b_data[31] at 2160 575136

Each lane word thus runs along the die edge to a channel and back over the
partition. The fix is in the floorplan: a column of rows between the west
edge and the partitions, wide enough for the 130 input buffers of each
partition, so that every buffer sits between its pin and its partition.
It has not been run.

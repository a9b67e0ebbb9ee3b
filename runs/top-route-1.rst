=======================================================
top-route-1: the top's global route without hold repair
=======================================================

The tree of top-cts-2 (``4_cts.odb``) was taken through global route and
detailed route (``make top-final``, 8 threads). The top's placement and tree
were built on the views of port-route-3, and global route on those of
port-route-4, whose outline and pins are the same. The views written from
the database of port-eco-1 are the same files byte for byte.

1 Hold repair at global route
=============================

In top-cts-2 the hold repair after global route ran for an hour without
closing. A global route of the same database in a session of its own showed
the cause: on global-route parasitics the clock arrivals move apart from
those of the placement estimate on which the tree was balanced (slow corner,
from the core clock pin, in ps).

=====================================  ==================  ==================
Sinks                                  Placement estimate  Global route
=====================================  ==================  ==================
partition clock pins                   370.4 to 371.2      348.3 to 376.3
registers fed directly, mean           572.3               582.3
registers behind clock gates, mean     704.2               732.7
registers behind clock gates, maximum  757.1               808.9
SRAM clock pins                        593.3 to 698.3      589.5 to 702.1
=====================================  ==================  ==================

The gated registers arrive 29 ps later on average and up to 52 ps later,
while the directly fed ones move by 10 ps. The worst hold paths at the fast
corner run between two gated groups of one drain channel, one behind a gate
with a shallow subtree and one behind a gate whose leaf net reads 89 ps
(``clkbuf_leaf_169_clk``), and from the partitions into the SRAM write data
pins, whose clock comes 64 ps after the partitions' registers at the fast
corner while it was set 20 ps ahead of them at the slow one::

    u_drain2.u_address.q[26]  ->  u_drain2.u_output/gen_skid[0].u_skid.q[282]   -49.7
    u_port0 (stg_wr_data[47]) ->  u_staging0.u_ram0.u_ram/wdata_in[47]          -36.2

Hold repair with buffers at global route is slow for a top of this size
(one detailed placement and incremental route per iteration), so this run
repairs setup and design rules there and leaves hold open
(``TOP_GRT_HOLD_MARGIN`` in ``flow/flow.mk``).

2 Global route
==============

=====================================  =================
Figure, func mode, global route        top-route-1
=====================================  =================
overflow                               0
setup, slow, core_clk                  −2.0 ps (1 endpoint, ``fab1_ready``)
setup, slow, lane clocks               +211.5 ps
hold, fast, core_clk                   −57.9 ps, 2,007 of 5,000 endpoints sampled
hold, slow, core_clk                   −33.3 ps, 24 endpoints
hold, fast, lane clocks / hclk         +40.5 / +10.4 ps
=====================================  =================

3 Congestion at the spine's turn
================================

``make top-congestion`` routes the tree's database globally with the flow's
layer settings and writes the router's usage per gcell (0.57 um). The picture
shows the worst gcell of each pixel, from blue (empty) to red (full). The
partitions, the SRAMs and the area outside the L read full because they have
no routing capacity.

.. image:: img/top-congestion-1.png
   :width: 300

In the window around the inner corner of the L (x 185 to 300 um, y 120 to
199 um), where the spine turns east, usage stays under 90% in all but 15 of
27,738 gcells and no gcell is full. The strip along the east edge (x 400 to
430 um), where about 1,100 fabric pins leave, is the most crowded part of the
die::

    window   gcells   27738  mean  54.8%  p99  83.3%  at 90% or more     15  full     0
    east     gcells   17799  mean  80.3%  p99 100.0%  at 90% or more   7148  full  1712

4 Detailed route
================

Detailed routing started from the global route without overflow, at 8
threads, and was still running in its sixth iteration (iteration 5) when
this record was written. It used about 22 GB at its peak. Its first
iterations are listed below.

=========  ==========  ==========
Iteration  Minutes     Violations
=========  ==========  ==========
0          60          24,109
1          95          5,988
2          70          5,376
3          53          1,240
4          40          667
=========  ==========  ==========

The partition of port-route-4 had 12,682, 1,978, 1,377 and 54 markers after
the same four iterations and ended clean after seven. At the top the count
hardly fell in the third sweep (eolKeepOut on M2 and M4, metal spacing on
M3, cut spacing on V3 and V4), fell to 1,240 in the fourth and to 667 in
the fifth. The router writes its first marker report at the end of
iteration 5, so where the markers lie is not known yet. The top has no GDS, and its timing after routing, its
sign-off run, IR drop and views have not run.

=====================================================
port-route-1: dce_port through clock tree and route
=====================================================

The placed partition of port-place-2 was taken through the clock tree,
global and detailed routing (ORFS, 6 threads) with the settings of
``flow/dce_port/backend.mk``. Timing below is func mode from
``func.sdc`` with clocks propagated, as ``flow/common/report_timing.tcl``
reports it after each stage. The picture shows the globally routed database,
with the clock and hold buffers in grey among the units.

.. image:: img/port-route-1.png
   :width: 600

1 First clock tree
==================

The first tree stopped in hold repair::

    [INFO RSZ-0046] Found 8109 endpoints with hold violations.
        final |   0 |  5888 |  0 |  +7.4% | -198.215 | -25605.156 | u_lane_b_lock.in_data[22]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Two groups of hold paths were found on a probe of the same tree. The 130
lane word inputs are constrained at a minimum input delay of 0 against the
lane clock pin, so every lane word must be delayed by the whole lane tree
(about 245 ps at the slow corner and 145 ps at the fast one). About 2,300
scan shift paths (Q to SI) miss by up to 20 ps at the fast corner, because
the stitched chains hop between the branches of different clock gates. Plain
buffers of about 10 ps each used up the repair's cap of 20% of the
instances on the lane inputs alone.

2 Fix
=====

The HB delay cells are freed for the hold repair after the tree and the cap
is raised to 40%. The hold margin is 5 ps. The entry muxes of the three
clocks (AO21x1 RVT, 73 ps with a 92 ps edge) and the clock gates are
swapped to LVT before the tree, which took about 35 ps off the core
insertion.

3 Results
=========

The figures below are func mode, worst slack in ps per clock, against the
placed database of port-place-2 (ideal clocks). The tree and global route
figures use placement and global-route parasitics.

=======================  ============  ============  ============
Figure                   placed        clock tree    global route
=======================  ============  ============  ============
lane_a_clk setup, slow   +448.3        +127.2        +123.3
lane_b_clk setup, slow   +437.3        +113.5        +109.2
core_clk setup, slow     +55.1         +36.8         +9.2
crossings setup, slow    +9.6          -115.5 (4)    -121.2 (4)
lane_a_clk hold, fast    0.0           +2.4          +4.6
lane_b_clk hold, fast    0.0           +4.9          +5.0
core_clk hold, fast      -16.5         +4.8          +5.0
hold, slow (worst)       +12.1         +16.9         +14.5
hold buffers             -             6,109         +232
GR overflow              -             -             0
=======================  ============  ============  ============

The clock trees measured by ``make check-clocks`` on the tree database
(placement estimates at the platform's clock wire RC) are listed below.

===========  ======  ==========  =========  ==========
Clock        Corner  Insertion   Skew       Limit
===========  ======  ==========  =========  ==========
core_clk     slow    373.9       92.7       250 / 100
lane_a_clk   slow    230.4       60.9       350 / 80
lane_b_clk   slow    230.6       57.7       350 / 80
core_clk     fast    234.3       68.5       250 / 100
===========  ======  ==========  =========  ==========

4 Open
======

The four failing crossings are the core reset into the lane reset
synchronizers. After the tree the input delay of core_rst_n counts from
the mean core arrival (about 330 ps at the slow corner), while its 600 ps
bound is taken from the ideal edge, so the 300 ps budget leaves no room::

    -121.2   2 levels  core_rst_n -> u_lane_a_core_rst_sync.meta$_DFF_PN0_/RESETN

The core insertion is 124 ps over its 250 ps share at the slow corner. The
path is the entry mux, three buffer levels, the clock gate and four more
levels under the gates of the flit FIFO.

5 Not finished
==============

Detailed routing was still running at its second iteration (8,525 violations
at 30% of it, down from 11,834 after the first) when the session's time ran
out, so fill, the final report, GDS and the partition's routed views were not
made, and no timing after detailed routing exists. The clock figures above use
placement estimates.

======================================================
top-cts-2: the top's clock tree built in three steps
======================================================

The top of top-place-6 was taken through the clock tree, global route,
detailed route and GDS (``make top-final``, 8 threads) on the views of the
routed partition from port-route-3. The tree of top-cts-1 missed its targets
by far and left 16,795 hold misses for repair, so it was rebuilt in three
steps (``flow/dce_top/pre_cts.tcl``, ``partition_clocks.tcl``,
``sram_clocks.tcl``), after trials on the placement of top-place-5.

.. image:: img/top-cts-2.png
   :width: 300

1 Causes
========

Three causes were found in the paths of the first tree.

- With ``scan_mode`` free, the builder also balanced ``scan_clk`` through
  the clock mux, and its delay buffers stood in the functional tree (a
  core_clk path went through ``delaybuf_181_scan_clk`` and five more).
- The eight partition pins were balanced by the clock tree path of the view
  as macro sinks, and they spread over 106 ps.
- The SRAM clock pins (25 fF each) hung on the nearest leaf arrived up to
  200 ps after the registers around them, so every SRAM input missed its
  55 ps hold at the fast corner::

      52.3   50.8  15.1  460.1 v u_staging0.u_ram1.u_ram/ren_in (fakeregfile_128x64)
     115.7  196.9  86.2  529.3 ^ u_staging0.u_ram1.u_ram/rclk (fakeregfile_128x64)
                           -108.2   slack (VIOLATED)

The input ``scan_en`` was also timed in the flow against the ``scan_clk``
pin rather than the mean arrival at the registers, as in shift mode, which
made every scan enable pin a hold miss of about 940 ps for repair.

2 Fix
=====

The builder now runs with ``scan_mode`` and ``scan_en`` held at 0 and with
the partition and SRAM clock pins taken off, and it takes the clock gates as
plain sinks (``-no_insertion_delay``). The partition pins get a binary
branch of equal arms along the east edge of the stack, and buffers go ahead
of the branch or ahead of the top's tree until the partitions' registers
(pin arrival plus 310 ps) meet the mean arrival of the top's registers. Each
SRAM then gets a BUFx12 beside its pins, fed from the tree net whose arrival
brings it 20 ps ahead of the partitions' registers. ``scan_en`` counts from
the mean ``scan_clk`` arrival in ``flow/dce_top/flow.sdc`` too.

3 Trials of the tree
====================

The trials ran on the placement of top-place-5 and were measured before
repair at the slow corner, with placement parasitics and clock wires as M5,
from the core clock pin. Arrivals are in ps and hold and setup in ps and ns
(func mode, worst and total).

=====================================  ==========  ============  ==========  ==============  ==============
Tree                                   Partitions  Registers     SRAM pins   Hold            Setup
=====================================  ==========  ============  ==========  ==============  ==============
scan_mode held at 0                    360 to 466  640 to 857    704 to 942  −               −
as above, partition pins taken off     −           475 to 692    540 to 778  −               −
as above, automatic clustering         −           476 to 662    539 to 732  −               −
as above, branch and SRAM buffers      376.3       581 to 817    649 to 704  −183 / −13.3    −191 / −15.5
as above, clock gates as plain sinks   388.2       526 to 790    624 to 699  −73 / −5.4      −102 / −1.3
=====================================  ==========  ============  ==========  ==============  ==============

With the clock gates as plain sinks the registers fed directly arrive at 526
to 684 ps and the gated ones at 630 to 790 ps, so the gates' own delay is
not balanced. ``-balance_levels`` changed nothing.

4 Results after the tree
========================

On the placement of top-place-6 the tree gave the arrivals below (slow
corner, placement parasitics, from the core clock pin, in ps). Four buffers
went ahead of the top's tree, until the partitions' registers (pins at
369.8 ps plus 310) stood 14 ps after the mean of the top's registers.

=====================================  ==============  ========
Sinks                                  Arrival         Count
=====================================  ==============  ========
partition clock pins                   369.9 to 370.7  8
clock gate clock pins                  517.2 to 621.9  161
registers fed directly                 504.4 to 658.8  3,392
registers behind clock gates           594.8 to 757.1  8,480
SRAM clock pins                        593.3 to 698.3  64
=====================================  ==============  ========

The repair after the tree (42 minutes, against 86 in top-cts-1) met setup
and left five SRAM read address pins short of hold at the fast corner::

    [INFO RSZ-0094] Found 236 endpoints with setup violations.
    final |  ... |    1.411 | ... |      0 | u_drain3.u_output/fab_valid$_SDFFE_PN0P_/D
    [INFO RSZ-0046] Found 1129 endpoints with hold violations.
    final |  ... |   -7.362 |  -23.044 | u_staging2.u_ram1.u_ram/raddr_in[1]

==============================  ==========  ==========
Figure, func mode, ps           top-cts-1   top-cts-2
==============================  ==========  ==========
core_clk setup, slow            −134.6      +1.1
lane clocks setup, slow         +160.6      +220.0
core_clk hold, fast             −86.2       −8.5
hold endpoints before repair    6,324       1,129
==============================  ==========  ==========

The insertion of the top's own registers, 504 to 757 ps, is over the 600 ps
target, and their spread of 253 ps is over the 100 ps skew target, so both
stay open. The partitions' registers reach about 640 to 720 ps (pin arrival
plus the partition's own 270 to 348 ps of run port-route-4). The gated
registers arrive about 130 ps after the directly fed ones, because the
builder does not balance the clock gates' own delay when it takes them as
plain sinks.

5 Global route
==============

The first global route of this database ended 306 overflows short after 15
of its 30 extra iterations, all of them within 25 um of the east edge, where
the fabric pins leave. A trial that held the derating only in that strip made
it worse (7,551 overflows after 5 iterations), because the strip's capacity
did not change. With M4 at 0.10 and M6 at 0.05 the route ended without
overflow after 16 extra iterations::

    Total         14839889       2397304           16.15%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1517780 um

The repair after global route fixed 150 slew and 2 capacitance misses and met
setup again (+0.66 ps), and then found 2,590 hold endpoints (worst −52.4 ps,
total −20.3 ns on global-route parasitics). That repair was stopped after an hour, at its
30th iteration with 56 buffers in and the worst hold still −32.9 ps (total
−19.2 ns), now on SRAM write data inputs::

    30 |  0 |  56 |  0 | +0.0% | -32.909 | -19205.127 | u_staging0.u_ram0.u_ram/wdata_in[29]

On global-route parasitics the SRAM clocks and the registers' leaves moved
apart again, so the SRAM buffers need their feed chosen after global route,
or a hold margin on the SRAM inputs at the tree, before the next run.
Detailed routing, GDS, the top's sign-off, its IR drop and flat timing
across the levels have not run.

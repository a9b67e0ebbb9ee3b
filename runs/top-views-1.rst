==================================================================
top-views-1: partition views with scan_clk arcs, timed at the top
==================================================================

The partition's timing views were written from its func-mode constraints,
so their arcs all start at ``core_clk`` and the lane clock pins. In shift
mode the partition's own clock muxes clock its registers from its
``scan_clk`` pin, and the top's shift constraints defined ``scan_clk`` on
the functional clock ports as well, so that the views' arcs had a clock.
The partitions' outputs were then timed from the top's ``core_clk`` tree,
which reaches them near the inner corner of the L, while the SRAMs take
``scan_clk`` from its pin at the east end through the repeaters: sign-off
of top-route-3 read shift-mode hold into the SRAMs' write data 152.4 ps
short at FF, where flat timing read 22.9 ps.

This trial wrote the views once more from the partition's flow
constraints, which leave ``scan_mode`` and ``scan_en`` free and define
``scan_clk`` beside the functional clocks, and timed the global route of
top-route-4 (``5_1_grt.odb``, flow of commit ``d3c3c16``) with them in
sessions of one thread, on global-route parasitics estimated before the
constraints were read and again after them, as the flow's reports do.

1 The views
===========

Each view was written in a session of its own for its corner, without
drivers, from the partition's routed ECO database, as ``make port-views``
does. The new views have 1,186 ``related_pin`` entries where the func-mode
views have 587: every register-bound pin now has arcs from ``scan_clk``
as well, for example::

    pin               func-mode views          views with scan_clk arcs
    stg_wr_data[0]    core_clk rising_edge     core_clk, scan_clk rising_edge
    slot_free[0]      core_clk setup, hold     core_clk, scan_clk setup, hold
    scan_out[0]       lane_a_clk rising_edge   lane_a_clk, scan_clk rising_edge

2 Constraints at the top
========================

- func: with ``scan_mode`` at 0 the partitions' muxes pass the functional
  clocks, which case analysis cannot show inside a view, so the views'
  ``scan_clk`` arcs are disabled (``set_disable_timing -from scan_clk`` on
  the eight partitions). Without it the new views gave 4,346 setup and
  1,139 fast hold misses between ``scan_clk`` and the functional clocks
  (worst −1,096.0 and −469.7 ps); with it every figure equals that of the
  func-mode views. Clock groups between ``scan_clk`` and the functional
  clocks gave the same figures but would also remove the bound that func
  mode keeps on the scan ports, so the disabled arcs were chosen.
- shift: with ``scan_mode`` at 1 the partitions' muxes pass ``scan_clk``
  from their own ``scan_clk`` pin, so the views' arcs from ``core_clk`` and
  the lane clock pins are disabled. ``scan_clk`` stays defined on the
  functional clock ports as well, since sign-off's ``constrained`` check
  wants a clock at every clock pin and no input delay on a clock port:
  defined at its own port alone, an early run failed it on 24 partition
  clock pins and 17 clock ports. Both forms gave the same shift figures
  on the global route of top-route-5.
- flow: unchanged. It already defines ``scan_clk`` beside the functional
  clocks with the two sides in exclusive groups, so its repair now sees
  the partitions' shift paths as well as their func paths.

3 Results
=========

Global route of top-route-4, figures of the sessions above (ps):

=====================================  ======================  ======================
Figure                                 func-mode views,        views with scan_clk
                                       committed SDC           arcs, new SDC
=====================================  ======================  ======================
func setup, SS                         −45.2 (34 endpoints)    −45.2 (34)
func hold, FF                          −14.6 (35)              −14.6 (35)
shift hold, FF                         −213.6 (3,307)          −88.8 (730)
shift hold, SS                         −220.1 (2,962)          −55.1 (42)
shift hold into SRAM write data, FF    −203.6, median −166.8   −34.6, median −15.2
                                       (2,048)                 (523)
shift setup, SS                        met                     met
=====================================  ======================  ======================

With the new views the shift-mode misses are those of real paths: the
partitions' outputs into the SRAMs by up to 34.6 ps (the flow could not
see them before, and sees them now through its own constraints), the AHB
inputs by up to 88.8 ps at FF (their func setup against ``hclk`` has over
400 ps to spare, so the top's shift-mode hold repair after the tree now
takes them), and 14 ``fab*_ready`` inputs, whose func setup is the top's
worst and which stay out of that repair. The other figures are those of a
layout built with the old views and are not a prediction of the rebuilt
top.

4 Not done
==========

The top was not rebuilt with these views in this trial: the views are
inputs of its synthesis, so they take effect in the next full rebuild of
the top. Sign-off did not read them; its ``corners`` and ``levels``
checks have not judged them.

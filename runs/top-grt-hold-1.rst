=====================================================================
top-grt-hold-1: hold repair on global-route parasitics written once
=====================================================================

The flow's hold repair at global route estimates every net it touches by
routing it again, and on top-route-3 it managed only 230 of its iterations
on 943 endpoints in a quarter of an hour. This trial read the global route
of top-route-3 (``5_1_grt.odb``, commit ``58cbebc``) in a session of its
own on four threads and repaired hold the way that
``flow/dce_top/post_global_route.tcl`` now does after global route:

1. the global-route parasitics of every net are written once as SPEF
   (``estimate_parasitics -global_routing -spef_file``);
2. placement estimates are made the source for changed nets, and the SPEF
   is read back for both corners;
3. ``repair_timing -hold`` to a 5 ps margin at the fast corner, the
   platform's HB delay cells allowed;
4. the new and resized cells are legalized around the others, which stay
   locked, and ``global_route -end_incremental`` routes the changed nets;
5. the global-route parasitics are estimated again for the figures.

=========================================  =====================  =====================
Figure, func mode                          before                 after
=========================================  =====================  =====================
hold, fast, global-route parasitics        −36.34 ps, 1,210       +4.05 ps, none
                                           endpoints under 0
hold, fast, SPEF read back                 −36.71 ps, 1,248       +5.00 ps (repair's
                                                                  own figure)
setup, slow, global-route parasitics       −18.04 ps              −18.04 ps
hold buffers                               −                      943
new or resized cells                       −                      1,291
time of the repair                         −                      12 min (14 min with
                                                                  routing and figures)
=========================================  =====================  =====================

The SPEF read back times hold within 0.4 ps of the estimate it was written
from. Of 130 nets sampled before the repair, 11 had a different number of
guides after the incremental global route, which reroutes the nets of the
changed cells and any it rips up on the way; overflow was not read in this
trial. The routed layout was not made from this repair: top-route-3 was
routed from its global route without it, and the next rebuild of the top
runs it in the flow.

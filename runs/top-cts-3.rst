=================================================================
top-cts-3: trial of an earlier SRAM clock and a wider hold margin
=================================================================

The hold misses that top-route-1 found at global route point at two changes
of the tree stage, tried here on the placement of top-place-6 in a work
folder of its own (6 threads), with copies of the hook scripts. The flow's
own scripts were not changed by this trial.

- Each SRAM clock buffer is fed so that the SRAM is clocked 50 ps ahead of
  the partitions' registers at the slow corner, in place of 20 ps. At the
  fast corner the SRAM clock of top-cts-2 came 64 ps after those registers,
  and the partitions' write data missed the SRAM's 55 ps hold.
- The repair after the tree works to a hold margin of 40 ps in place of
  5 ps, which covers the 29 to 52 ps by which the gated registers' clocks
  move on global-route parasitics.

1 Results
=========

Setup after the tree was repaired as in top-cts-2. Hold repair started from
a smaller total miss even with the wider margin (figures against the margin
of each run, fast corner, ps)::

    top-cts-2   Found 1129 endpoints with hold violations.   0 | -79.532 | -14233.422
    top-cts-3   Found 16068 endpoints with hold violations.  0 | -81.546 |  -9601.272

=====================================  ============  ============
Figure after the tree                  top-cts-2     top-cts-3
=====================================  ============  ============
SRAM clock lead at SS                  20 ps         50 ps
hold margin of the repair              5 ps          40 ps
setup, slow, core_clk, after repair    +1.4 ps       +0.9 ps
hold endpoints under the margin        1,129         16,068
hold TNS against the margin, start     −14,233 ps    −9,601 ps
hold TNS against the margin, repaired  −23 ps        −499 ps
=====================================  ============  ============

The repair reached −499 ps after about 1,600 of its iterations and 2,800
buffers, and then stood still for 400 more on one endpoint, the scan input
of ``u_staging0.u_slots.row_valid[104]`` (−23.7 ps against 0, −63.7 against
the margin). The trial was stopped there, 70 minutes into the repair, so it
wrote no database and its global route was not tried.

2 Outcome
=========

The earlier SRAM clock lowers the hold misses that the repair starts from by
at least a third, since the wider margin counts against this run, and costs
no setup. It is now the flow's setting (``SRAM_CLOCK_LEAD`` in
``flow/dce_top/backend.mk``), so the next build of the top starts again
from its tree. The databases of top-cts-2 and top-route-1 were built with
the lead of 20 ps. A
hold margin of 40 ps over the whole top is too wide for a repair that ends
in reasonable time. The next trial sets the margin between the two.

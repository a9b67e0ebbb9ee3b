=====================================================================
top-route-3: padded placement, new grid, hold and shift repair
=====================================================================

The top was rebuilt from synthesis (``make top-grt TOP_THREADS=8``, then
``make top-route``, commit ``58cbebc``), on the views of port-eco-1, with
the changes that top-route-2 and its sign-off run called for:

- every cell keeps a free site on each side once legalized, and two in
  global placement (``CELL_PAD_IN_SITES_*``), to spread the register file
  cluster that held nearly half of the router's markers;
- the power grid of run top-grid-1 (own straps over the SRAMs, wider M5,
  denser M8);
- a shift-mode hold repair after the tree (``flow/dce_top/shift_hold.tcl``),
  and hold repair again at global route with the delay cells freed there;
- repair at global route to 20% slew and 10% capacitance margins;
- in shift mode every reset, the lane resets among them, is bounded from
  its pin and has no hold check, as in func mode and in the partition.

1 Placement
===========

Global placement reports 11,242 um\ :sup:`2` of cells in 85,695 um\
:sup:`2` of free area, so the top's logic fills only 14% of the room it
has, and its units still gather near their pins and SRAMs. The padding
loosened the register file cluster, counted over the same window
(x 320 to 360 um, y 80 to 180 um) on the placed database:

=====================================  ==================  ==================
Figure, after detailed placement       top-route-2         top-route-3
=====================================  ==================  ==================
cells in the cluster window            9,530               8,302
fill of the window                     0.41                0.36
fullest 10 um square                   0.70                0.60
most cells in one 10 um square         437                 333
=====================================  ==================  ==================

Placed setup at the slow corner reads −59.2 ps on core_clk (−26.2 ps in
top-place-6), on the spine stage's ``out_valid`` into the output skid of
channel 3 (15 levels), which the repair after the tree mends.

2 Clock tree and shift repair
=============================

The tree step took 31 min (47 in top-route-2). Its repair left setup at
−22.2 ps on one endpoint and hold met at +5.0 ps with 203 hold buffers.

The first shift-mode repair stopped at its buffer limit (``RSZ-0060``,
4,111 buffers) on the SRAMs' write data, about 100 ps short. Those paths
start in the partitions, whose views are written in func mode: shift mode
times them from the partition's core_clk pin, close to its own pin at the
inner corner, while the SRAMs take scan_clk from its pin at the east end
through 160 ps of repeaters and the clock mux. Delay there would cost the
func paths into the SRAMs as much. A second attempt, with the partition
launches left out of the repair, added 48 buffers, one of them a delay cell
on ``fab0_ready`` that cost its func setup 154 ps: shift mode times the
functional ports against the mean arrival of all top registers, the hclk
tree's among them, which runs ahead of the core_clk mean. The repair now
leaves the functional ports and the partition launches to func mode (both
exclusions hold in that repair session only), and mended 9 chain hops.

=====================================  ==================  ==================
Figure, func mode, after the tree      top-route-2         top-route-3
(placement parasitics)
=====================================  ==================  ==================
setup, slow, core_clk                  +0.4 ps             −22.4 ps (2, inputs
                                                           ``fab*_ready``)
hold, slow / fast, core_clk            +14.5 / −27.7 ps    +10.6 / +3.7 ps
=====================================  ==================  ==================

3 Global route
==============

Global route needed 17 extra iterations (10 in top-route-2) and ended
without overflow in 27 min. After the fifth, 329 gcells still overflowed
(175 in top-route-2), again all in the fabric output bands at x 380 to
420 um, and none in the register file cluster. The bands are filled to
0.30 by cell area before legalization, so the padding widens their cells
beyond that. The repair after it, to the new slew and capacitance margins,
took 20 min and added 1,198 buffers on 615 nets (632 slew and 8
capacitance misses).

Hold repair at global route was tried first, as top-route-2 suggested. It
found 943 endpoints and made only 230 of its iterations in a quarter of an
hour, stuck at −9.8 ps on a scan input of the register file, so it was
stopped and global route was run again without it
(``TOP_GRT_HOLD_MARGIN`` = −1000, as before). Hold misses after routing
are left to a routed ECO, which the top does not have yet.

=====================================  ==================  ==================
Figure, func mode, global route        top-route-2         top-route-3
=====================================  ==================  ==================
overflow                               0                   0
extra iterations                       10                  17
wire length                            1,579,838 um        1,635,877 um
setup, slow, core_clk                  −6.2 ps             −22.7 ps (5, inputs
                                                           ``fab*_ready``)
hold, fast, core_clk                   −57.1 ps, 994 of    −36.3 ps, 668 of
                                       5,000 sampled       5,000 sampled
hold, slow, core_clk                   −24.4 ps            −10.2 ps (13)
clock pin slew, worst corner           −                   166.0 ps
=====================================  ==================  ==================

The worst hold paths now run inside the register file, from the write data
register ``access_wdata`` into the copy table's base registers (two
levels), and no longer from the spine stage into the output skid. The
worst clock pin slew, 166 ps at ``u_drain0.u_output/fab_valid``, is one of
four clock pins over 60 ps (sign-off's limit, which it applies at the
typical corner). Each of the four hangs directly on a net of the tree's
upper levels (``clknet_5_14__leaf_clk`` and the like) that also drives
leaf buffers up to 80 um apart.

4 Detailed route
================

Detailed route was started on 14 threads (``TOP_ROUTE_THREADS``) from this
global route, with the full iteration count. Its iteration 0 took 44 min
(73 min on 8 threads in top-route-2) with a peak of 25.5 GB, and left
nearly as many markers as before, so the padding has not yet shown in the
router's first count::

    iteration 0     top-route-1 24,109    top-route-2 23,353    top-route-3 22,768

    top-route-3     M2      M3      M4      M5      M6      M7    cuts
    eolKeepOut    3,882     593   1,751     291      73      48
    Recheck       2,903   2,020     863     398      92      12
    Short         1,296     819     763     395     480      32     213
    Spacing         403   1,197     623     379     116      60   1,402
    EOL             628     224     360      60      12      16

The router writes no marker file after iteration 0, so where these lie is
known only from iteration 1 on. The route was still running when this
record was written, and its result is not part of it.

=====================================================================
top-route-3: padded placement, new grid, hold and shift repair
=====================================================================

The first top routed in full: detailed route ended with no marker, and
sign-off passes routing, IR drop, macros and (on the re-merged GDS) lvs.
Setup and hold still miss, each listed in ``signoff/pending``.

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
known only from iteration 1 on. That first run was stopped by the end of
its session during iteration 1, and the route was started again from the
same global route, on the same 14 threads; its iteration 0 gave the same
22,768 markers. It then ended clean, with no marker and no antenna
violation, after ten iterations in 4 h 14 min (peak 27.7 GB):

=========  ==============  ========  =========
Iteration  Kind            Markers   Time
=========  ==============  ========  =========
0          optimization    22,768    45.6 min
1          optimization    3,900     60.6 min
2          optimization    3,231     36.4 min
3          optimization    225       25.3 min
4          optimization    88        18.9 min
5          guides tiles    38        21.1 min
6          guides tiles    16        22.9 min
7          guides tiles    3         6.7 min
8          guides tiles    3         2.0 min
9          stubborn tiles  0         14.2 min
=========  ==============  ========  =========

Top-route-1 had 1,240 markers after iteration 3 and top-route-2 4,571
after iteration 1, so the padding showed from iteration 1 on. The wire
length is 1,484,335 um with 827,219 vias.

5 Routed timing
===============

The flow's own timing of the routed database (OpenRCX parasitics, func
mode, ``build/dce_top/timing/5_route.rpt``, the same on ``6_final``):

=====================================  ==================  ==================
Figure, func mode, routed              top-route-2         top-route-3
                                       (two iterations)    (full route)
=====================================  ==================  ==================
setup, slow, core_clk                  −86.9 ps            −48.4 ps (11 of
                                                           5,000 endpoints)
hold, fast, core_clk                   −58.9 ps, 1,167     −44.1 ps, 774 of
                                       of 5,000            5,000
hold, slow, core_clk                   −28.3 ps            −17.3 ps (15)
setup / hold, lane clocks, hclk        met                 met (worst lane
                                                           setup +212.9 ps,
                                                           hold +40.3 ps)
clock pin slew, worst corner           −                   184.5 ps
=====================================  ==================  ==================

The worst setup path runs inside channel 0's output stage, from a skid
register through five levels into ``skid_live[0]``; the next are the
``fab*_ready`` inputs into ``older`` and ``fab_valid``, as at global route.
The worst fast hold paths again run from the spine stage into the output
skid of channel 0, one and two levels, and the worst slow hold from the
register file's write data into the copy table's base registers. Six
clock pins are over 60 ps at the slow corner; the worst, ``fab_valid``
of channel 0 at (386.1, 27.5) um, hangs with nine other sinks directly on
``clknet_5_14__leaf_clk``, which a BUFx12 of the tree's fifth level drives,
and the others (60.9 to 80.2 ps) are register file and slot registers.

6 Final, GDS and sign-off
=========================

``make top-final`` took 17 min. Its GDS merge added the partition's GDS to
the cells already there by name: the partition's GDS holds its own copies
of the standard cells and its own vias, so every standard cell of the top's
GDS came out with its shapes twice (INVx1 with 102 shapes for the kit's
51), and a via named alike at both levels but drawn differently
(``VIA_VIA45_1_2_58_58``) got both drawings. Sign-off's lvs stopped on it
(``gds/cells``: dce_port is not drawn as in its library). The merge now
takes a copy of the partition's GDS in which the kit's cells are empty and
the partition's own cells carry its name (``scripts/macro_gds.py``, in the
recipes of ``top-final`` and ``top-eco``; it fails on a library given as
the block, its bad input). Merged so, the standard cells equal the kit's
and the partition's cell equals its own GDS (344,724 shapes, 151 child
cells), and sign-off's lvs passes all seven items on a copy of the same
database. The GDS of this run was merged again in the same way
(``do-gds`` alone, same size to the byte), and its drc run was started on
it.

Sign-off (``--only``, every check but drc, gatesim and the function checks,
on the first GDS; the goals check had no bench figures to read, since the
bench was not part of the run) and the project's flat timing:

=====================================  ============================================
Check                                  top-route-3
=====================================  ============================================
size, structure, design, placement,    pass
equiv, rtl, grid, parasitics,
corners, power
sdc, constrained, exceptions, levels   pass
routing                                pass (was 4,571 markers in top-route-2)
ir                                     pass: VDD 8.20 mV (1.17%), VSS 7.96 mV
                                       (1.14%), against 1.5% (3.16% and 3.05%
                                       in top-route-2)
macros                                 pass (the partition view's differences of
                                       top-route-2 are gone)
lvs                                    first GDS: ``gds/cells`` fails (see above);
                                       re-merged GDS: pass, 7 of 7
crossings                              one item: 16 lane resets in shift mode
                                       had no entry, now listed as synchronized
                                       inside the partition
electrical                             13 pins over the slew limit at SS (worst
                                       0.549 ns in channel 0's output stage), 6
                                       at TT, 5 at FF; one pin 24.09 fF over
                                       23.04 fF (275 slew pins in top-route-2)
clocks                                 port registers' arrival up to 120.8
                                       ps from their mean at SS against 47.1
                                       ps (922 of 1,200 over), 101.8 ps at TT,
                                       90.4 ps at FF; clock pin slew 174.4 ps
                                       at TT against 60 ps on two pins
slack, func                            setup SS −48.4 ps (11 endpoints); hold
                                       SS −17.3 ps (15), TT −23.5 ps (314), FF
                                       −44.1 ps (774)
slack, shift                           hold SS −85.9 ps (1,822), TT −126.1 ps,
                                       FF −152.4 ps (3,863), all partition
                                       outputs into SRAM write data; output hold
                                       of ``scan_out[1]`` −164.4 ps at SS;
                                       recovery of the resets met (−311 ps in
                                       top-route-2)
=====================================  ============================================

Flat timing across both levels (``make flat-timing``, both final
netlists with their SPEF): func setup −56.7 ps at SS (``fab2_ready`` into
``older``), hold −31.7 ps at SS and −44.1 ps at FF, the reset leaves into
the partitions −41.9 ps at FF; core_clk insertion 767.8 ps and skew 334.7
ps at SS (503.8 and 233.9 at FF) against 600 and 100 ps; lane clocks met.
In shift mode the partition outputs into the SRAMs miss hold by 22.9 ps
at FF in flat timing, against 152.4 ps on the views, which confirms that
most of that miss comes from the func-mode views.

7 DRC, first reading
====================

The drc check of sign-off runs the deck in 572 windows, four at a time
here; it read 149 in its first hour, so a full run takes some 3.7 h. When
this record was written it had found 180,248 markers in those 149:

======================  ========  ==============================================
Rule                    Markers   Where (100 sampled markers of each)
======================  ========  ==============================================
V7.M8.AUX.2             57,066    all on M8 straps (2.0 um, top-grid-1)
V2.M3.AUX.2             49,526    94 on M2 rails: the M2 to M5 stacks under the
                                  0.216 um M5 straps of top-grid-1
V5.M6.AUX.2             25,227    21 on M6 straps of 0.28 um or wider
V6.M7.AUX.2             17,993    all on M7 straps
LIG.S.4-5               8,257     none at the grid
M4.S.5                  7,724     none at the grid
V1.S.4, M5.S.5          3,074     not sampled
======================  ========  ==============================================

The AUX.2 rules want each via exactly as wide as the metal across it, so a
via array inside a strap wider than one via breaks them at every cut. The
partition, whose M5 straps are 0.12 um and which has no M7 or M8, passes
drc with the same deck. At one marker of V2.M3.AUX.2 (337.24, 147.42 um)
six V2 cuts stand in a row on the M2 rail under M3 pads 0.198 by 0.034 um.
The grid that top-grid-1 chose for its drop (1.35% there, 1.17% on this
layout) has to be redrawn with vias that the deck accepts before drc can
pass; the markers away from the grid were not traced in this session.

8 DRC, the first reading corrected
==================================

The drc run above did not finish: it stopped with its session after the
149 windows. Its markers were read from the deck's own report, which lists
every rule that the deck runs. The sign-off command's description of drc
for this kit ('signoff help decks', ASAP7) says that it fails only on rules
that stock blocks don't break, and counts the others as stock markers
without judging them. All seven rules in the table above are among those:
the via-width rules ``V2.M3``, ``V5.M6``, ``V6.M7`` and ``V7.M8 AUX.2``,
which the platform's own grid breaks too, and ``LIG.S.4-5``, ``M4.S.5``,
``V1.S.4`` and ``M5.S.5``. They hold 168,867 of the 180,248 markers; the
rules of the other 11,381 were not recorded. The conclusion of section 7,
that the grid must be redrawn for drc, was therefore wrong, and the grid
stays as top-grid-1 drew it.

A probe of the grid alone (the top's grid over one SRAM on a 120 um die,
streamed by KLayout and run through the via rules of the flow's deck)
confirms the cause of the via-width markers: every cut of a via under a
horizontal M6 or M8 strap breaks ``V5.M6`` or ``V7.M8 AUX.2`` unless it
touches the end of the strap, the platform's own 0.12 um M5 straps
included, and a V6 cut passes ``V6.M7 AUX.2`` only where it touches a long
edge of the M7 strap. The judged verdict of drc is known only from a
complete run on a routed top.

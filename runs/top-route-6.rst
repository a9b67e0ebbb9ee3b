=======================================================================
top-route-6: the top rebuilt with sliced output gates, on a new machine
=======================================================================

The top was rebuilt from synthesis on a machine whose build folder was
empty, with the partition of clean-port-4, on 8 threads. Against
top-route-5 it has:

1. the output register with a clock gate for every 38 bits (run
   rtl-ready-1);
2. synthesis and placement on the partition's views after its tree
   (``make port-early-views``), the tree and every later stage on its
   final views, with the abstract's blockages set to the outline so that
   both LEFs are equal (``top-cts`` compares them);
3. the output and spine stage moves and the reset leaves run before the
   scan stitch, so the chains follow the moved cells;
4. the shift-mode hold repair after the tree takes the partitions' scan
   outputs into the ``scan_out`` ports;
5. the hold repair after global route aims at 15 ps, against 5;
6. the late clock gates that hang on one tree buffer share one tap
   (section 2).

The picture shows the top after the tree. The run went on to detailed
route, the ECO, sign-off (every check but drc and the bench-based ones),
drc on the database before the ECO, and flat timing across both levels.

.. image:: img/top-route-6.png
   :width: 300

1 Placement
===========

On the partition's views after its tree, the placed top reads −46.1 ps at
the slow corner (``make top-report``, ideal clocks, placement
parasitics), from a skid's head pointer into the output register's data
mux select (``u_drain2.u_output/older`` to ``u_output.gen_slice[3]``, 7
levels), then the drain's read tag into its lookup register (−35.0 ps)
and row-valid paths (−18.2 ps). It has 55,606 cells without taps, 188
clock gates and 11.5% SLVT. The chains were stitched on the moved cells
with 69, 125 and 103 branch changes on the three ``core_clk`` chains.

2 Tree
======

The first tree gave each late clock gate a tap of its own one level up,
as before. The output register's eight gates per channel then put 33
taps on one net of the fourth level (``clknet_4_7_0_clk``, 36 loads), its
other branch slowed, and hold repair filled ``u_drain1.u_read_tag`` to
``u_lookup`` with three HB4 cells (113, 106 and 127 ps)::

    slow setup, core_clk: worst -78.3 ps, 5000 endpoints, 31 failing
         -78.3  11 levels  u_drain1.u_read_tag.q[21] -> u_drain1.u_lookup.q[47]/D

The step now gives the late gates on one buffer one tap, which moves up
with all of them (commit ``a2b2472``). The second tree met the port
window in six rounds (worst port register +26.2 ps from the mean of
619.7 ps at the slow corner, 17 taps, 39 delay buffers); 16 of the taps
still ended on ``clknet_4_7_0_clk``, one for each leaf buffer that had
late gates. The flow's report of the tree (``4_cts.rpt``, func mode,
placement parasitics)::

    slow setup, core_clk: worst -25.1 ps, 5000 endpoints, 29 failing
         -25.1  17 levels  u_staging4.u_slots.row_valid[103] -> u_staging5.u_slots.row_valid[18]/D
    fast hold, core_clk: worst 5.0 ps, 5000 endpoints, 0 failing

The tree's setup repair had reached +0.1 ps before hold repair (1,819
endpoints, most of them scan enable pins of the output skids at up to
−134.6 ps, mended with 13 buffers on the scan enable tree).

3 Global route
==============

Global route ended without overflow after extra iterations (17 min 42 s
for the step, 1,515,848 um of wire, usage 23% on M2 and 25% on M3). The
repair after it, on the project's SDC read again on the global route's
parasitics (``5_1_grt_hold.log``)::

    hold repair: before, global-route parasitics: hold at fast -46.80 ps, setup at slow -2.83 ps
    hold repair: after the setup repair, estimates for changed nets: hold at fast -46.80 ps, setup at slow 0.80 ps
    [INFO RSZ-0046] Found 1773 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold repair: after, global-route parasitics: hold at fast -4.94 ps, setup at slow -28.56 ps

The flow's report of the repaired global route (``5_1_grt.rpt``, func
mode)::

    slow setup, core_clk: worst -28.6 ps, 5000 endpoints, 16 failing
         -28.6  13 levels  u_staging1.u_slots.row_valid[67] -> u_staging1.u_ram3.u_ram/raddr_in[1]
         -16.0   7 levels  fab0_ready -> u_drain0.u_output/older/D
    fast hold, core_clk: worst -4.9 ps, 5000 endpoints, 1 failing
          -4.9   3 levels  u_staging5.u_slots.row_valid[65] -> u_staging5.u_ram1.u_ram/raddr_in[0]

================================  ==================  ==================  ==================
Global route, func                top-route-4         top-route-5         top-route-6
================================  ==================  ==================  ==================
setup, SS                         −45.2 ps (34)       −29.7 ps (36)       −28.6 ps (16)
hold, FF                          −14.6 ps (35)       −49.4 ps (5)        −4.9 ps (1)
worst setup path                  ``fab1_ready`` to   ``fab1_ready`` to   row valid to an
                                  an output gate      ``older``           SRAM read address
                                  enable
================================  ==================  ==================  ==================

No ``fab*_ready`` path into an output clock gate enable is among the
failing ones: with the gates sliced their enables have room. The row
valid paths into the SRAM read addresses need both, setup through 13
levels and the SRAMs' 50 ps of hold, and the hold repair took their setup
from about +0.8 to −28.6 ps. Shift mode was not timed on this global route.

4 Detailed route and final stage
================================

The first detailed route (started at 23:08 on 14 threads) stopped with its
session in iteration 9. ``make top-final`` on the same checkout and build
folder started again at detailed route (every earlier stamp matched) and
repeated the first one's marker counts exactly. It ended with no marker
after 25 iterations in 3 h 37 min on 14 threads (peak 26.9 GB):

==========  ================  =========  ========
Iteration   Kind              Markers    Time
==========  ================  =========  ========
0           optimization      22,398     23.6 min
1           optimization      3,687      29.1 min
2           optimization      2,678      16.5 min
3           optimization      377        18.9 min
4           optimization      179        14.1 min
5           optimization      74         11.0 min
6           guides tiles      73         14.0 min
7           guides tiles      66         19.3 min
8           guides tiles      66         16.2 min
9           stubborn tiles    28         44.7 min
10 to 24    (alternating)     9 to 1     under 2 min each
25          optimization      0
==========  ================  =========  ========

Iterations 5 to 9 ran on a few threads at a time (their processor time was
one to eleven times their elapsed time): the last markers lay in two
places, the staging 2 write data from ``u_port2`` on M5 and M6 beside the
grid's straps at about (152, 183) um, and the register file's gated clock
nets at about (337, 140) um. Wire length 1,378,249 um (top-route-4:
1,485,519), 784,269 vias. The final stage took 13 min. The flow's report of
the final database (``6_final.rpt``, func mode, extracted parasitics)::

    slow setup, core_clk: worst -27.8 ps, 5000 endpoints, 7 failing
         -27.8   9 levels  u_drain2.u_output/older -> u_drain2.u_output/u_output.gen_slice[3].u_slice.gen_inverted.q_n[19]/D
         -27.7   7 levels  fab0_ready -> u_drain0.u_output/older/D
    fast hold, core_clk: worst -10.4 ps, 5000 endpoints, 12 failing
         -10.4   5 levels  u_staging1.u_slots.row_valid[26] -> u_staging1.u_ram2.u_ram/raddr_in[4]

Routing took setup from −28.6 to −27.8 ps and fast hold from −4.9 to
−10.4 ps (top-route-4: −45.2 to −57.9 and −14.6 to −33.7 ps).

5 ECO
=====

``make top-eco`` on the final database (no net shared its name with an
instance, since the port clock step now names them apart), then
threshold-voltage swaps with no new wiring::

    eco: before: worst hold at fast -10.35 ps (12 endpoints under 0), worst setup at slow -27.76 ps (7 under 0)
    eco: after 5 setup swaps: worst hold at fast -10.35 ps (12 endpoints under 0), worst setup at slow -11.35 ps (1 under 0)
    eco: after 58 hold swaps: worst hold at fast -4.05 ps (4 endpoints under 0), worst setup at slow -11.31 ps (1 under 0)

The remaining hold misses are SRAM read addresses behind staging 1's row
valid flags, and the setup miss channel 2's ``older`` register into its
output register's data mux; neither has a cell left that a swap helps
within the other corner's guard. The ECO's final report and GDS are those
of the variant ``eco``, which sign-off reads.

6 Sign-off
==========

``signoff run signoff/dce_top.toml -j 6 --only`` with every check but drc,
gatesim, coverage, mutants, faults and rebuilt, on the ECO variant (report
``build/signoff/dce_top``, 41 min, configuration of commit ``ecbbbe0``)::

    SIGNOFF FAIL dce_top (not signed off): 21 passed; failed: crossings; open: slack, clocks, electrical;
    not applicable: frozen, antenna; not run: coverage, mutants, gatesim, drc, rebuilt, faults, record

=====================================  ======================  ======================
Check                                  top-route-4 (ECO)       top-route-6 (ECO)
=====================================  ======================  ======================
setup, func, SS                        −54.0 ps (4)            −10.8 ps (1), ``fab0_ready``
                                                               into channel 0's ``older``
hold, func, SS / TT / FF               +16.2 / −1.9 (1) /      +23.8 / +15.6 /
                                       −24.4 ps (139)          −4.1 ps (4), staging row
                                                               valid flags into SRAM read
                                                               addresses
hold, shift, SS / TT / FF              −88.9 / −125.9 /        +23.8 / +7.4 /
                                       −155.8 ps               −10.6 ps (4), ``fab0_ready``
                                                               into channel 0's
                                                               ``fab_valid``
port registers from the mean           6 / 8 / 8 of 1,200      2 of 1,200 at SS, 47.8 ps
(47.1 ps)                              over, worst 102.3 ps    (``u_drain3.u_output/
                                                               skid_live[1]``); TT and FF
                                                               pass
clock pin slew, TT (60 ps)             61.8 ps, 2 pins         pass (53.4 ps)
slew, SS (0.32 ns)                     83 pins, 0.485 ns       3 pins, 0.342 ns (output
                                                               skids' D pins of channel 0)
capacitance                            1 pin, 24.33 fF         pass
crossings                              pass                    fail, see below
ir                                     8.27 mV (1.18%)         8.43 mV (1.20%)
power                                  422.3 mW                420.1 mW
sign-off's clock skew / latency        311.0 / 786.9 ps        248.1 / 767.7 ps
=====================================  ======================  ======================

lock, size, design, structure, placement, equiv, bench, rtl, parasitics,
grid, corners, power, macros, lvs (7 of 7), ir, routing, exceptions,
constrained, sdc, levels and goals pass. The views with ``scan_clk`` arcs
(trial top-views-1), the scan outputs' shift-mode hold repair and the
15 ps hold target took shift mode from −155.8 to −10.6 ps and the
output of ``scan_out[1]`` from −162.7 ps to a pass.

crossings fails on those views: its search takes each view pin's clocks
from the view's arcs, with the top's case analysis but not its
``set_disable_timing``, so 3,688 partition outputs read as launched by
``core_clk`` and ``scan_clk`` together, and the static entry for the
partitions' ``scan_out`` pins no longer matches a crossing. In func mode
those arcs are disabled and the partitions' muxes pass ``core_clk`` (the
partition's own sign-off proves its clock muxes with its case analysis);
the mend is views of each mode's own clocks for each mode, or an entry
that says so, for the next run.

7 Flat timing
=============

``make flat-timing`` with both levels' final netlists and parasitics (the
partition's of its ECO), 13 min; it ran from a copy of the project in which
the two SDC lines that disable the views' arcs take leaf instances only,
since on the netlists ``get_cells u_port*`` names hierarchical instances
and the first run stopped on them. That change is now in the SDC::

    mode   corner     setup      hold
    func   slow       -85.3       6.1
    func   fast       152.8      -7.3
    shift  slow       537.9      -6.1
    shift  fast       567.6     -16.1

    slow   core_clk    78272 top pin    insertion 724.4  limit 600.0  skew 325.3  limit 100.0  over
    fast   core_clk    78272 top pin    insertion 475.2  limit 600.0  skew 223.7  limit 100.0  over

The setup miss is the same ``fab0_ready`` path as sign-off's, whose input
budget flat timing counts from the mean over all registers, the
partitions' too (−10.8 ps at sign-off). The hold misses lie on paths into
the partitions (``u_staging4.u_slots.slot_free[1]`` to
``u_port4/u_link_control.crd_slot[1]`` at FF, −7.3 ps; a staging enable and
a port reset leaf in shift mode), which the top's views read 4 to 16 ps
better. Every lane clock meets its 80 and 350 ps. ``core_clk`` is 724.4 ps
at its latest register (an output skid of channel 0) and spreads over
325.3 ps at SS, against 792.1 and 389.8 ps in top-route-4; run
clock-trial-1 reads where that delay lies.

8 DRC
=====

``signoff run signoff/dce_top.toml -D variant=base --only drc -j 6``, on the
final database before the ECO (the ECO swaps threshold-voltage flavours
only), 53 min, the first complete drc run of the top. The deck ran on 572
of the die's 2,860 windows of 10 um. One rule that sign-off judges
fails::

    fail rule/V6.S.1-2-3: 90 of 'Min. spacing between V6 : 45nm' at (429.90, 144.69) in dce_top,
         (429.90, 149.11) in dce_top, (429.90, 141.81) in dce_top and 87 more; stock blocks have none
    note: 444163 markers lie in 22 rules that stock blocks break too, and are not judged

All 90 markers lie in one column of V6 cuts at x 429.89 to 429.95 um,
between y 101 and 150 um, on the east edge of the die, where the fabric
ports' pins stand on M4 and M6 in turn; no V6 marker lies elsewhere in
the windows drawn, the power grid's V6 arrays (78 nm cut pitch) included.
Read from the database, each M6 pin there (0.192 by 0.032 um) is reached
by two V6 cuts of its own net, 70 to 110 nm apart, for instance
``fab2_data[190]`` at y 144.650 and 144.720 um: 38 nm between the cuts,
under the deck's 45 nm, which the router, ending with no marker, did not
flag.
The windows sampled cover part of that edge only, so the edge may hold
more of them. The M6 pins want longer shapes, or the edge M4 alone, on
the next floorplan.

===============================================================================
top-route-12: the top with fixed scan chain ends
===============================================================================

The top was laid out again from synthesis on a new machine whose build
folder started empty, on the RTL of commit ``1d0aec2`` and the flow with
the scan chain ends fixed by the stitch (``SCAN_CHAIN_END_PREFER``):
synthesis, floorplan and placement on the partition's views after its
tree (``make top-place``, 7 threads beside the partition's run).

1 Scan chain ends and crossings
===============================

A whole sign-off run of the flow of commit ``a7ba74a`` from a clean
checkout failed the crossing check at the top on two items. The stitch by
location had ended chain 35 on the AHB slave's interrupt synchronizer and
chain 32 on a copy base register of the register file, neither of which
the static scan entry named, and the entry's name
``u_ahb_slave.request_*_held`` then matched no chain end::

    unlisted/func: u_ahb_slave.u_irq_sync.q (hclk) to scan_out[35] (scan_clk),
                   u_regfile.gen_copy[3].u_base_high.q[8] (core_clk) to scan_out[32] (scan_clk)
    static/scan_in: u_ahb_slave.request_*_held: matches no crossing that an earlier entry has not taken

Each layout had ended the chains elsewhere (top-route-9 and top-route-10
on other AHB slave registers, in the drains and in the staging units), so
the entry had followed each one. The stitch now moves the last register
of a named group to the end of each chain: a staging register for the
three ``core_clk`` chains and a held request register for the ``hclk``
chain. The stitch report of this run (``3_scan_chains.txt``)::

    chain 0 core_clk 4000 flops, 80 branch changes, ... to u_staging1.u_slots.gen_tag[2].u_tag.q[20]
    chain 1 core_clk 4000 flops, 126 branch changes, ... to u_staging2.u_slots.row_valid[52]
    chain 2 core_clk 3998 flops, 81 branch changes, ... to u_staging7.u_slots.gen_tag[0].u_tag.q[11]
    chain 3 hclk 89 flops, 0 branch changes, ... to u_ahb_slave.request_addr_held[4]

The static entry now names ``scan_in``, ``u_ahb_slave.request_*_held``
and ``u_staging*``. The crossing check, run alone on the placed database
(``--only crossings``, from a copy of ``signoff/dce_top.toml`` in the
build folder that names ``3_place.odb`` and the partition's views after
its tree), passes 12 of 13 items::

    fail static/u_port*.scan_out: u_port*.scan_out, scan_out: matches no crossing ...

The one left is the tool row of ``signoff/pending``. The check was not run
on a routed top of this flow.

2 Placement
===========

``make top-report`` on the placed database, SS::

    cells 56,181 (taps left out), SLVT 12.0%
    core_clk worst setup -75.9 ps  17 levels  u_staging6.u_slots.row_valid[74] -> u_drain3.u_read_tag.q[24]
    lanes +56.7 ps

The figures equal top-route-11's within 0.2 ps and 17 cells.

3 Tree stage
============

On the partition's final views of port-route-10 (``make -o top-place
top-cts``, 8 threads)::

    partition_clocks: pins 398.9 ps, registers 596.7 ps, partition registers off by -9.8 ps
    port_clocks: core_clk round 7: mean 604.4 ps, 1287 port registers, 0 early, 0 late, worst +27.6 ps

The flow's report of the tree stage (``4_cts.rpt``, placement
parasitics)::

    slow setup, core_clk: worst 0.6 ps, 0 failing
         0.6  12 levels  u_staging5.u_slots.row_valid[64] -> clone_1_u_drain2.u_read_tag.u_gate.u_icg/ENA
    fast hold, core_clk: worst 5.0 ps, 0 failing

(top-route-11: setup +2.9 ps, hold +4.9 ps.)

4 Global route
==============

Global route ended without overflow (1,540,695 um, 16.97% of the
resources). The hold repair after it (``5_1_grt_hold.log``)::

    hold repair: before, global-route parasitics: hold at fast -42.97 ps, setup at slow -1.62 ps
    hold repair: 1865 new or resized cells
    hold repair: after, global-route parasitics: hold at fast -0.00 ps, setup at slow -3.79 ps

The flow's report of the repaired global route (``5_1_grt.rpt``)::

    slow setup, core_clk: worst -3.8 ps, 7 failing
        -3.8   9 levels  fab2_ready -> u_drain2.u_output/older/D
    fast hold, core_clk: worst -0.0 ps, 1 failing
        -0.0   5 levels  fab0_ready -> u_drain0.u_output/fab_valid/D

(top-route-11: -1.7 ps on 3 and +0.7 ps.) The misses are again the
fabric ready inputs into the output stages, against their input budget.

5 Detailed route
================

``make -o top-place -o top-cts -o top-grt top-route`` on 14 threads
ended after 2 h 18 min (1,399,499 um, 808,325 vias) with one marker of
its own left, which the flow let through (``5_route_drc.rpt``)::

    markers by iteration: 22,896, 4,164, 2,465, 153, 53, ... 10 (16th to 28th), ... 129 (38th), ... 2, then 1 in the last 7 of 55
    violation type: Short
        srcs: net:net29062 net:net33541
        bbox = (156.6610, 350.8480) - (156.8030, 350.8800) on Layer M6

It lies over the SRAM of ``u_staging4.u_ram0`` (x 150.2 to 158.5 um, y
330.8 to 364.4 um), within 2 um of the four M6 shorts that sign-off found
on the flow of commit ``a7ba74a``. The check of the routing repair, run
alone on a copy of ``5_route.odb`` (``ROUTE_REPAIR_STEP=check``), finds
exactly it::

    route_repair_probe: Short on M6 at 156.6610 350.8480 um:  net:net29062 net:net33541
    route_repair_probe: 720 markers, 1 on signal nets away from tile edges or shorts

The router then ends at its iteration limit with a short in this spot,
and the stage did not fail; the antenna check found nothing to repair, so
no further router call followed. The flow's report of the route stage
(``5_route.rpt``, estimated parasitics) reads setup -35.9 ps at SS (10)
and hold -28.9 ps at FF (116, the worst a staging slot register into
``u_staging4.u_ram0``'s read address). 
6 ECO
=====

``make top-eco`` on the final database (``eco_fix.log``,
``eco_vias.log``, ``route_repair_1.log``)::

    eco: hold at fast -28.87 to -28.22 ps, setup at slow -35.94 to -5.25 ps, 340 swaps
    via_spacing: 179636 router V1 cuts, 42483 cells, 0 cuts under 23 nm corner to corner from a cell's V1
    route_repair_1: Short on M6 at 156.6610 350.8480 um:  net:net29062 net:net33541
    route_repair_1: routing 2 nets again
    route_repair_1: router stopped (try 1): DRT-1231
    route_repair_1: unrouting net23424 and routing again

The V1 repair found nothing to move at the top, so in the run of commit
``a7ba74a`` too the shorts can only have come from detailed route. The
swaps leave 48 hold endpoints under 0 at FF (worst -28.2 ps, SRAM read
addresses) and 1 setup endpoint at SS (-5.3 ps), on the final stage's
extraction. The hold misses into the SRAMs are a clock matter: the worst
path's register is clocked at 247.1 ps, the SRAM at 332.8 ps, and the
SRAM asks 55 ps of hold, against 111 ps of data path::

    u_staging5.u_slots.row_valid[0] -> u_staging5.u_ram1.u_ram/raddr_in[0]
    sram_clock_branch_1/Y   97.9 ps (33.3 fF)   ...   u_ram1.u_ram/rclk 332.8
    slack -28.2 ps (fast)

7 Routing repair
================

The ECO's routing repair of commit ``16867d7`` was run again on the
swapped database (``make top-eco``, 14 threads for the router). Its check
found the router's short again (720 markers, 1 kept). Its router, called
in the same session as the checker, did not route the two nets alone: it
assigned tracks to every net (333,586 vertical wires, as in the route
stage) and swept the whole die::

    iteration 0: 1,543 markers, 17 min; iteration 1: 1,536, 15 min
    [ERROR DRT-1231] Pin u_drain3.u_spine_stage.u_beat.gen_inverted.q_n[145]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_drain0.gen_command[0].u_command/q[2]$_SDFF_PN0_/SE does not have access point
    third call, iteration 0: 2,675 markers

It was stopped after 75 minutes. Cause: the router keeps the block that
its checker read for the rest of the session. The repair now checks in
one session (``ROUTE_REPAIR_STEP=find``, which lists the nets and the
markers and writes the access points of every cell) and routes in
another (``route``). There every other signal net is made special: a net
whose pins reach into a window 10 um around the routed nets keeps its
wires as special wires, which the router takes as fixed shapes, the rest
are left out, and all get their own wires back afterwards. Trials on a
copy of the swapped database (variant ``held``):

=====  =========================================  ==============================================
Trial  Setting                                    Result
=====  =========================================  ==============================================
a      the 2 nets, router's pin access            0 markers in 47 s, then signal 11 writing the
                                                  access points (``io::Writer::updateDbAccessPoints``)
b      ``-no_pin_access``, wires left on the nets  the router destroyed the wires of every special net
c      wires detached while routing                5 shorts on M6 between net29062 and its neighbours
                                                  (net29551, net29142, net29163, net29167, net29545)
d      nets within 2 um of the marker (76)        DRT-0218 on nets of swapped cells, which had no
                                                  access points; hence ``pin_access`` in the find step
e      as d, with access points                   109 markers, then 20 to 26 after 25 iterations
                                                  (1 min each); stopped
f      nets within 5 um (313)                     410 markers, then 34 to 47 after 25 iterations;
                                                  stopped
=====  =========================================  ==============================================

None cleared the spot. With every other wire held, the M6 tracks between
the SRAM grid's straps over ``u_staging4.u_ram0`` do not hold the nets
that cross there, and the router, given the whole top, also ended with a
short there (section 5). The congestion has to be removed in the
floorplan or the global route, for instance by turning the SRAM pair's
pins towards ``u_port4``; that is a new layout from the floorplan, which
did not fit in this session.

The flow now runs two rounds of find and route and then the check, so
on this layout ``make top-eco`` fails at the check, as it must. The route
step of trials e and f took about 1 minute an iteration, against 15 for
the sweep above.

8 Sign-off of the ECO database
==============================

To measure the layout, the variant's final report and GDS were run by
hand on the swapped database, with the routing repair left out
(``do-6_report do-gds`` of variant ``eco``, 6 threads). The IR drop there
reads 0.60% in the flow's report. ``signoff run signoff/dce_top.toml -j 6`` (1 h 12 min,
without ``--record``)::

    SIGNOFF FAIL dce_top: 23 passed; failed: drc, electrical, record;
      open: crossings, routing, lvs, slack, clocks
    OPEN  crossings  12 of 13 items passed (the tool row static/u_port*.scan_out)
    FAIL  electrical nothing fails under the pending row dce_top:electrical: remove the row
    FAIL  drc        nothing fails under the pending row dce_top:drc: remove the row
                     (572 of 2,860 windows; 457,975 markers in 20 rules that stock blocks break too)
    OPEN  routing    1 short: net29062 to net33541 on M6 at 156.732 350.864 um
    OPEN  lvs        1 short: net29062 to net33541
    OPEN  slack      setup func SS -5.9 ps (1, fab3_ready to u_drain3.u_output/older)
                     hold func FF -28.2 ps (48), TT -0.9 ps (1); shift FF -28.2 ps (57)
                     output hold shift crd4_flit -16.1 / -19.7 / -21.0 ps at SS / TT / FF
    OPEN  clocks     port skew core_clk 56.1 / 50.6 / 47.7 ps at SS / TT / FF over 47.1
                     (114 / 67 / 10 of 1,200); clock pin slew at TT 68.7 ps over 60 (7 pins)
    FAIL  record     runs/signoff.csv has no row for dce_top (the run was not recorded)
    PASS  bench 33/33, mutants 2/2, faults 1/1, gatesim 24/24, equiv, rtl, power, ir, macros, grid

The rows ``dce_top:drc`` and ``dce_top:electrical`` came out of the
pending list; the others were measured again.

9 The top's own checks
======================

On the same database, with the partition's final netlist and parasitics:

* ``make flat-timing`` (8 min): fails. Func setup -22.1 ps at SS
  (``u_drain3.u_output/older``), hold -28.2 ps at FF, -25.5 ps at FF into
  the partitions (``slot_free[3]`` into ``u_port6``); shift hold
  -46.7 ps at SS and -62.9 ps at FF. core_clk from the top pin over both
  levels: insertion 717.4 ps and skew 343.2 ps at SS (472.5 and 245.3 ps
  at FF), over 600 and 100; the 16 lane clocks pass (185.5 ps and
  48.8 ps at most at SS).
* ``make check-gray LEVEL=dce_top``: passes, all 32 Gray buses at both
  corners (worst at SS: 204.0 ps of delay, 7.5 ps of spread, against 600
  and 150).
* ``make check-clocks LEVEL=dce_top``: fails on core_clk insertion and
  skew (as above). The SRAM lead rows pass: every SRAM's clock leads the
  earliest partition register by 2.0 to 18.2 ps at SS and 6.5 to 19.9 ps
  at FF, none late. Inside each partition core_clk spreads 100.8 ps at
  most at SS, within its 250 ps share.
* ``make check-view-clocks``: passes (1,200 partition inputs checked).

10 The split repair on the partition's planted short
====================================================

``make route-repair-bad`` passes: the check fails on the short that
``tests/faults/plant_short.tcl`` draws on a copy of the partition's ECO
database (365 markers, 4 kept), as it must. (Two earlier starts were
killed by the kernel for memory beside the top's sign-off run: the
check's session grew to 29 and 33 GB.) The repair's rounds were then run
on that copy (variant ``short``, 4 threads, reach 2 um)::

    route_repair_1: 365 markers, 4 on signal nets away from tile edges or shorts
    route_repair_1: 82 nets routed again, 2 of them at markers      (router: 0 markers, 1 min 21 s)
    route_repair_2: 373 markers, 8 on signal nets away from tile edges or shorts
    route_repair_2: 418 nets routed again, 12 of them at markers    (router: 0 markers)
    route_repair_3: 401 markers: 76 corner spacing, 231 end-of-line keep-out, 60 spacing, 24 end of line, 10 min width
    Error: route_repair.tcl: no net lane_a_wr_entry[35]
    (after the name mend, the check alone again)
    route_repair_3: 401 markers, 39 on signal nets away from tile edges or shorts   (all corner spacing)
    Error: route_repair.tcl: 39 markers left, see route_repair_3_check.rpt

The held route cleared the planted short, but the router, which reported
no marker, left corner spacing markers between the nets it routed and the
held ones, which its checker finds on the written database: it does not
hold its new wires to corner spacing against special wires. The repair
then spreads them (8, then 76). The last check first stopped on a net name that
it could not find: reading the report's sources as a list drops their
escapes, and this net keeps them in its name (``lane_a_wr_entry\[35\]``).
The lookup now tries the name with its brackets escaped too, and the
check, run again alone, fails on its 39 corner spacing markers. The find step's access
points took 6 min and 35 GB at the partition. So the held route is not
yet a repair at either level: the flow fails wherever a marker is left,
and a level without markers (the partition as built) is not touched.

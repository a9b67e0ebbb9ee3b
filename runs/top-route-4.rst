===========================================================================
top-route-4: the top rebuilt with port registers at the mean clock arrival
===========================================================================

The top rebuilt from its committed flow on the partition of clean-port-3,
to global route, with the tree's port clock step (``port_clocks.tcl``, run
record top-cts-6) in ``post_cts.tcl``. Synthesis, floorplan and placement,
whose inputs are those of commit ``fadd123``, ran once (40 minutes on 8
threads);
the tree ran three times, since the first stopped on a script error and the
second was judged unfit for routing.

1 First tree: gates hung on an upper net
========================================

The first tree that ran the step (commit ``ee13916``) moved the clock pins
of the five late clock gates at the east edge (the four output stages' and
one skid gate) up the tree, each to the net one level above the buffer that
drove it, twice for four of them. All five ended on one net of the tree's
fourth level, ``clknet_4_7_0_clk``. The step itself met its window (worst
port register +38.6 ps from the mean of 622.2 ps at the slow corner, with
placement parasitics), but the wires to the five gates lengthened that net
and slowed every branch below it: the register file's gated registers,
on another branch, came about 130 ps before the drain's lookup registers
at the fast corner. Hold repair then found 2,610 endpoints under its 5 ps
margin (worst −100.1 ps), could not mend the lookup registers (−27.7 ps
left), and its delay cells on paths shared with long ones broke setup: the
timing report of the tree's database read −276.4 ps at the slow corner,
``u_drain3.u_read_tag`` into ``u_drain3.u_lookup`` through three HB4 delay
cells of 110 to 137 ps. Global route was stopped.

The step now gives a late gate a tap buffer of its own, placed beside the
buffer that drove the gate's net and fed from that buffer's input, so that
the upper net gains one short pin; each further round moves the tap one
level up (commit ``d3c3c16``). On the trial tree of top-cts-6 this met the
window in four rounds (worst +27.1 ps) with the mean unchanged at 614 ps,
where hanging the gates on the upper nets had raised it by 10 ps.

2 The tree with tap buffers
===========================

The third tree (commit ``d3c3c16``) gave six register clock pins over
55 ps a buffer of their own, then met the port window in three rounds:

=====================================  ==================  ==================
core_clk, slow corner, placement RC    after the tree      after the step
=====================================  ==================  ==================
mean arrival                           617.7 ps            613.9 ps
worst port register from the mean      +86.9 ps            +18.6 ps
port registers outside −20 / +30 ps    1,194 of 1,286      none
tap moves / delay buffers              −                   11 / 17
scan_clk at the AHB port registers     −108.1 ps           −12.4 ps (four
                                                           BUFx4 at the hclk
                                                           entry mux)
=====================================  ==================  ==================

Timing repair after the tree started from −101.3 ps of setup at the slow
corner (``u_drain0.u_output/skid_live[0]``, whose output registers now
clock earlier) and ended at −0.8 ps, then repaired hold from −71.8 ps at
1,523 endpoints to +5.0 ps with 16 buffers and 20 resized cells; the
shift-mode hold repair added 13. The flow's report of the tree's database
(``build/dce_top/timing/4_cts.rpt``, func mode, placement parasitics):

=====================================  ==================  ==================
Figure, after the tree                 top-route-3         top-route-4
=====================================  ==================  ==================
setup, slow, core_clk                  −22.4 ps            −3.0 ps (5
                                                           endpoints:
                                                           ``fab2_ready`` and
                                                           ``fab0_ready``
                                                           inputs, one
                                                           lookup register,
                                                           ``crd0_flit``)
hold, fast / slow, core_clk            +3.7 / +10.6 ps     +5.0 / +17.9 ps
=====================================  ==================  ==================

Port registers against the mean clock arrival on the same database, in
sessions of their own with the sign-off constraints of each mode loaded
(``func.sdc``, ``shift.sdc``) and placement parasitics, measured as the
constraints' helper measures latency (midway between early and late):

=====================================  ==================  ==================
Mode, clock                            slow corner         fast corner
=====================================  ==================  ==================
func, core_clk (1,194 port registers)  +13.7 ps            +20.7 ps
func, hclk (39)                        +1.6 ps             +1.7 ps
shift, scan_clk (1,233)                +13.8 ps            +25.7 ps
=====================================  ==================  ==================

The limit is 47.1 ps at every corner. The typical corner was not loaded in
these sessions. The worst register clock pin slew, over both loaded
corners, is now below 55 ps; the partitions' clock pins read up to
132.6 ps at the slow corner.

.. image:: img/top-route-4.png
   :width: 300

3 Global route
==============

Global route ended without overflow after 14 extra iterations (16 min 40 s,
1,631,271 um of wire, usage 24% on M2 and 26% on M3). The step's repair of
design rules and setup then ended at −33.4 ps at the slow corner, on the
enable of channel 1's output clock gate (``u_drain1.u_output/u_output.
u_gate.u_icg/ENA``), whose clock now comes earlier. The hold repair of
``post_global_route.tcl``, sourced as the step's hook, wrote its SPEF and
then stopped on signal 11 inside OpenSTA's parasitics (``ConcretePiElmore``),
45 minutes into the step, so no database was written. The step ran again with the repair in a session of its own, which stopped
the same way twice more (on 8 threads and on 4). Traced command by command
on the written global route, the session stopped in the report before the
repair: it read a path's slack after the next ``find_timing_paths`` had
freed that path. The report now reads each slack at once (commit
``c729894``), and the repair then ran through on 4 threads in 12 minutes
on the global route that the step had written (the second half of the
step's recipe, run alone; the stage's stamp matches the committed files):

=====================================  ==================  ==================
Figure, global-route parasitics        before the repair   after the repair
=====================================  ==================  ==================
hold, fast                             −69.74 ps (2,277    −14.60 ps
                                       endpoints)
setup, slow                            −33.58 ps           −33.58 ps
new or resized cells                   −                   1,799
=====================================  ==================  ==================

The flow's timing report of the global route (``5_1_grt.rpt``, func mode):
setup −45.2 ps at the slow corner on 34 endpoints, all from the
``fab*_ready`` inputs (into channel 1's output clock gate enable, the
output skid's ``skid_live`` and ``fab_valid``); hold +23.0 ps at the slow
corner and −14.6 ps at the fast corner on 35 endpoints (the register
file's base registers into the drain's lookup registers, row-valid flags
into SRAM read addresses). Global route has no overflow.

Port registers against the mean clock arrival on the repaired global
route, measured as after the tree but with global-route parasitics:

=====================================  ==================  ==================
Mode, clock                            slow corner         fast corner
=====================================  ==================  ==================
func, core_clk (1,194 port registers)  +13.6 ps            +20.7 ps
func, hclk (39)                        +1.8 ps             +1.7 ps
shift, scan_clk (1,233)                +13.6 ps            +29.0 ps
=====================================  ==================  ==================

The ready inputs now reach registers and a clock gate that clock at or
before the mean, since their output stage's registers moved to the mean:
the input budget counts from the mean, and the clock gate takes its clock
one subtree ahead of its registers. That setup and the remaining fast
hold are the open timing of this database.

4 Detailed route and final stage
================================

``make top-final`` on the same checkout, later, started at detailed route
(every earlier stage's stamp matched the committed files). On 14 threads
the router ended with no marker after 19 iterations in 2 h 32 min (peak
28.0 GB); this machine ran it faster than the one of top-route-3:

==========  ================  =========  ========
Iteration   Kind              Markers    Time
==========  ================  =========  ========
0           optimization      26,159     26.7 min
1           optimization      5,015      32.7 min
2           optimization      3,670      20.3 min
3           optimization      304        14.4 min
4           optimization      64         9.7 min
5           guides tiles      7          22.7 min
6           guides tiles      7          6.7 min
7           stubborn tiles    1          17.2 min
8 to 18     (alternating)     1          about 3 min
19          stubborn tiles    0          0.2 min
==========  ================  =========  ========

Wire length 1,485,519 um, 851,853 vias. The final stage took about 20 min. The
flow's report of the final database (``6_final.rpt``, func mode, extracted
parasitics) read setup −57.9 ps at the slow corner on 31 endpoints
(channel 0's ``older`` register into its output registers, and the
``fab*_ready`` inputs as at global route) and fast hold −33.7 ps on 231
endpoints (channel 0's command copies into its output stage, the row-valid
flags of staging 0 among themselves). Routing made both worse than the
global route's −45.2 and −14.6 ps.

That report also warned 1,180 times that a node of the parasitics names a
pin that does not exist: ``port_clock_delay28733:8`` and the like. The port
clock step's ``insert_buffer`` had numbered each buffer and its output net
alike, and the reader takes the net's inner nodes (``NAME:N``) for pins of
the instance of the same name and drops them, so those 24 clock nets were
read short. The step now names the nets apart (on the next rebuild), and
the ECO below renames the 24 nets of this database before it extracts it
again.

5 ECO
=====

``make top-eco`` (commit ``71d70ae``), on the final database, with no new
wiring: 24 nets renamed apart from their instances and the database
extracted again, then threshold-voltage swaps, setup first:

=====================================  ==================  ==================
Figure, func mode, extracted           before the swaps    after the swaps
=====================================  ==================  ==================
setup, slow                            −59.13 ps (32       −56.45 ps (4)
                                       endpoints)
hold, fast                             −33.71 ps (231)     −24.35 ps (139)
swaps                                  −                   45 for setup, 608
                                                           for hold
=====================================  ==================  ==================

Before the route, the swaps were tried once on the global route of this
run (the figures in the script's commit message, fast hold −15.2 to
−12.8 ps with 325 swaps); that trial read a parasitics file written
before the global route's hold repair, so the nets of the repair's new
cells had no parasitics, and it tested the script rather than the
layout. Renaming the nets moved setup by 1.2 ps. The worst setup endpoints have
no cell left that a faster flavour helps, and the worst hold endpoints
none that a slower one helps within the setup guard: the swaps alone do
not close this layout. The ECO's final report and GDS are those of the
variant ``eco``, which sign-off now reads.


6 Sign-off
==========

``signoff run signoff/dce_top.toml -j 6 --only`` with every check but
drc, gatesim, coverage, mutants, faults and rebuilt, on the ECO variant
(report ``build/signoff/dce_top``, 42 min): SIGNOFF PARTIAL, 22 checks
passed, open: slack, clocks, electrical.

=====================================  ======================  ======================
Check                                  top-route-3             top-route-4 (ECO)
=====================================  ======================  ======================
lock, size, structure, placement,      pass                    pass
design, crossings, equiv, bench, rtl,
grid, macros, power, parasitics,
corners, lvs, routing, exceptions,
constrained, sdc, levels, goals
ir                                     1.17% VDD               pass, 8.27 mV (1.18%)
setup, func, SS                        −48.4 ps (11)           −54.0 ps (4), ``fab1_ready``
                                                               into channel 1's output
                                                               clock gate enable
hold, func, SS / TT / FF               −17.3 / −23.5 / −44.1   +16.2 / −1.9 (1) /
                                       ps                      −24.4 ps (139)
hold, shift, SS / TT / FF              −85.9 / −126.1 /        −88.9 (1,378) / −125.9
                                       −152.4 ps               (2,895) / −155.8 ps (3,264),
                                                               partition outputs into the
                                                               SRAMs and staging tags
output hold, shift (``scan_out[1]``)   −164.4 ps at SS         −146.2 / −155.2 / −162.7 ps
port registers from the mean           922 of 1,200 over       6 / 8 / 8 of 1,200 over
(47.1 ps), SS / TT / FF                47.1 at SS, worst       47.1, worst 102.3 / 95.2 /
                                       120.8 ps                90.6 ps (channel 2's
                                                               ``fab_valid``, channel 1's
                                                               ``older``)
clock pin slew, TT (60 ps)             174.4 ps, 2 pins        61.8 ps, 2 pins
slew, SS (0.32 ns)                     13 pins, 0.549 ns       83 pins, 0.485 ns (output
                                                               stages)
capacitance                            1 pin, 24.09 fF         1 pin, 24.33 fF
clock skew / latency (sign-off's,      −                       311.0 / 786.9 ps
top registers)
power                                  −                       422.3 mW
=====================================  ======================  ======================

The port clock step took the port registers' spread from 922 registers
outside the window to eight. The slew misses were in the base database
too (98 slew and capacitance lines in a report of the final database
against 84 after the ECO, same constraints), so routing, not the swaps,
made them: the output stages' nets in the band at the east edge carry
long wires that the repair at global route estimated shorter. The
shift-mode hold is that of the func-mode partition views (trial
top-views-1 gives its cause and the views that replace them). drc was not
run: its run on top-route-3 had not ended in a session.

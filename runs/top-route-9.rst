=====================================================================
top-route-9: the SRAMs on a branch of their own below the clock mux
=====================================================================

The top's tree stage ran again from the placement of top-cts-8, on the
final views of port-route-6 after its hold ECO (``make -o top-place
top-cts``, 8 threads), with the leaf feeds of top-route-8 and a new SRAM
clock step. Two trials of the step before it were stopped during the
stage; their figures are below.

1 SRAM clock step
=================

top-route-8 fed four SRAMs from the partition branch, which leaves the
core_clk pin ahead of the top's clock mux, and the shift-mode hold repair
then cost the drain's func setup (record top-route-8). Feeds are now the
top's own clock, below the mux.

- Trial a, feeds from the register tree alone: the tree's nets near the
  north end of the stack were all later than the target; with feeds taken
  from its first levels at any distance, 21 SRAMs ended late, up to 911.9
  ps for 551.5.
- Trial b, a binary branch from the mux's net in the partition branch's
  column, one tap for each staging unit, its nets added to the register
  tree's as candidates: feeds from other units' taps and the register
  tree, at any distance, left 11 SRAMs late, up to 884.2 ps.
- The run: each SRAM is fed from its own unit's tap, or from the tap's
  ancestors if that is late, and padded. Every tap came at 481.1 to 481.2
  ps and no SRAM needed a pad::

    sram_clocks: u_staging0.u_ram0.u_ram at 545.1 ps, target 551.5 ps, fed from sram_clock_branch_0_0_0_clk at 481.1 ps through 0 pads
    sram_clocks: u_staging7.u_ram3.u_ram at 545.7 ps, target 551.5 ps, fed from sram_clock_branch_1_1_1_clk at 481.2 ps through 0 pads
    sram_clocks: 0 SRAMs later than 561.538614375 ps

  The 32 SRAMs came at 545.1 to 545.7 ps for 551.5 (top-route-8: 544.8
  to 559.6 ps, four of them on the partition branch).

The partition branch and the top's tree were balanced as in top-route-8
(partition registers 20.5 ps ahead of the top's mean of 622.1 ps, after
one buffer ahead of the top's tree).

2 Repair after the tree
=======================

The flow's report of the tree stage (func mode, placement parasitics;
``build/dce_top/timing/4_cts.rpt``)::

    setup repair: -218.7 ps on 112 endpoints before, +0.4 ps after
    [INFO RSZ-0046] Found 2191 endpoints with hold violations.
    hold repair, final: +5.0 ps, 1,044 buffers
    shift hold (shift_hold.tcl): 59 endpoints, 60 buffers
    slow setup, core_clk: worst -0.2 ps, 5000 endpoints, 1 failing
          -0.2   7 levels  u_port5/stg_wr_copy[0] -> u_staging5.u_slots.gen_tag[0].u_tag.u_gate.u_icg/ENA
    slow setup, lanes +165.7 ps, hclk +231.5 ps
    fast hold, core_clk: worst 4.8 ps (fab0_ready -> u_drain0.u_output/fab_valid)

==================================  ==================  ==================  ==================
Tree stage, SS                      top-route-7         top-route-8         top-route-9
==================================  ==================  ==================  ==================
leaves fed from a near branch       none                31                  31
SRAMs on the partition branch       none                4                   none
SRAM clocks (target)                546.7 to 578.9      544.8 to 559.6      545.1 to 545.7
                                    (555.0)             (551.5)             (551.5)
setup after the setup repair        −24.9 ps            −4.5 ps             +0.4 ps
hold buffers, func / shift          2,294 in all        1,492 / 764         1,044 / 60
setup at the end of the stage       −80.4 ps (167)      −177.6 ps (63)      −0.2 ps (1)
hold at FF at the end               +4.1 ps             −6.3 ps             +4.8 ps
==================================  ==================  ==================  ==================

Global route (``make -o top-place -o top-cts top-grt``) then ended
without overflow (1,529,102 um; M2 to M7 at 2.6 to 25.7% of their
resources, GRT-0101's extra iterations cleared it). On its parasitics the
flow's setup repair went from −47.3 ps on 47 endpoints (staging unit 0's
SRAM read address) to +1.3 ps at SS, and grt_hold.tcl started from hold
−24.3 ps at FF on 2,093 endpoints (``u_drain1.u_sram_stage.u_beat``). The
stage was taken again from the tree database in a later session, since
the first hold repair stopped with its session; global route repeated
itself on the same 4 threads (same database hash, 19 min 49 s), and the
hold repair took 38 min (``5_1_grt_hold.log``)::

    hold repair: before, global-route parasitics: hold at fast -24.31 ps, setup at slow -10.92 ps
    hold repair: after the setup repair, estimates for changed nets: hold at fast -24.31 ps, setup at slow 1.29 ps
    [INFO RSZ-0046] Found 2093 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold repair: 1627 new or resized cells
    hold repair: after, global-route parasitics: hold at fast 7.24 ps, setup at slow -20.73 ps

The flow's report of the repaired global route (``5_1_grt.rpt``, func
mode)::

    slow setup, core_clk: worst -20.7 ps, 5000 endpoints, 21 failing
         -20.7  10 levels  u_drain1.u_read_tag.q[24]$_DFF_P_/QN -> u_drain1.u_lookup.q[39]$_DFF_P_/D
    fast hold, core_clk: worst 7.2 ps, 5000 endpoints, 0 failing
          7.2   3 levels  u_regfile.gen_copy[18].u_base_low.q[12]$_DFF_P_/QN -> u_drain1.u_lookup.q[33]$_DFF_P_/D

The setup misses end on drain 1's lookup register, whose inputs also take
the short paths from the register file's copy bases; the hold buffers
for those sit on the lookup's data inputs, which the read tag's 10-level
path shares. The miss was taken to detailed route with no overflow, as
top-route-6 was at −28.6 ps (−27.8 ps routed), and the routed ECO's
threshold-voltage swaps follow it.

3 Detailed route
================

Detailed route (``make -o top-place -o top-cts top-route``, 14 threads)
started from the stamped global route. A first start stopped with its
session in iteration 8; the second started again from the same database
and repeated its marker counts exactly, iteration for iteration. The
second start's iterations, with the partition trial port-tree-1 running on
2 threads beside it from iteration 2:

==========  ================  =========  ========
Iteration   Kind              Markers    Time
==========  ================  =========  ========
0           optimization      16,585     47.6 min
1           optimization      3,026      66.5 min
2           optimization      1,947      38.9 min
3           optimization      278        34.2 min
4           optimization      183        24.7 min
5           optimization      147        22.0 min
6           optimization      127        15.9 min
7           optimization      100        16.1 min
==========  ================  =========  ========

Iterations 0 to 7 took 4 h 26 min (top-route-6: 2 h 27 min, 66 markers
after its iteration 7).

Iterations 8 to 13 (guides and stubborn tiles) brought the markers to
100, 67, 67, 55, 55 and 51 (iteration 9 took 40.5 min, iterations 11 to
13 about 4 min each). The route was still running at iteration 14 when
this record was written; its end, the final stage, the ECO and sign-off
are not read here.

.. image:: img/top-route-9.png
   :width: 300

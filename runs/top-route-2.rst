=====================================================================
top-route-2: wider output bands, SRAMs 50 ps ahead, a short route
=====================================================================

The top was rebuilt from its detailed placement to a detailed route that
stops after the router's iterations 0 and 1 (``make top-final
TOP_THREADS=8 TOP_ROUTE_ITERATIONS=1``, commit ``cbc22a4``), on the views of
port-eco-1. Against top-route-1 it changes two things:

- the four fabric output stages are filled into their bands at the east
  edge to 0.30 instead of 0.45 (``flow/dce_top/output_stage.tcl``), since
  every gcell that overflowed in top-route-1's global route lay in those
  bands;
- the SRAM clock pins lead the partitions' registers by 50 ps at the slow
  corner instead of 20 (``SRAM_CLOCK_LEAD``), as top-cts-3 suggested.

The route was cut short on purpose: the full detailed route of top-route-1
took over five hours for its first five iterations, so this run is meant to
show where the router struggles and to give the first layout of the top
that the sign-off command and the flat timing can read, not a clean one.
The partition's own clean rebuild (run clean-port-1) ran beside it on 6
threads for most of the time.

1 Placement and clock tree
==========================

The bands are now 44 to 53 um deep (channels 0 to 3, 2,801 to 3,557 cells
each) instead of about 30 um. After the tree, repair met setup at the slow
corner from a start of −152.4 ps on the paths from ``fab*_ready`` into the
output stages, and hold repair at the fast corner started from 2,278
endpoints (TNS −14.4 ns) and ended with two (``RSZ-0064``).

=====================================  ==================  ==================
Figure, func mode, after the tree      top-cts-2           top-route-2
=====================================  ==================  ==================
setup, slow, core_clk                  +1.1 ps             +0.4 ps
hold, fast, core_clk                   −8.5 ps             −27.7 ps (one scan
                                                           hop), −0.7 ps
hold, slow, core_clk                   +9.8 ps             +14.5 ps
tree step                              −                   46 min 52 s
=====================================  ==================  ==================

The remaining fast-corner hold miss is the scan hop
``u_staging0.u_slots.row_valid[52]`` to ``row_valid[38]/SI``, on which the
repair stalled for most of its 2,300 iterations.

2 Global route
==============

Global route needed 10 extra iterations instead of 18 to remove overflow;
after the fifth, 175 gcells still overflowed instead of 401, all of them
again in the bands (x 380 to 420 um, mostly channels 1 and 2), so the bands
are less crowded but still the only crowded place. The route ended without
overflow.

=====================================  ==================  ==================
Figure, func mode, global route        top-route-1         top-route-2
=====================================  ==================  ==================
overflow                               0                   0
extra iterations, runtime              18, 23 min          10, 13 min
wire length                            1,518,110 um        1,579,838 um
setup, slow, core_clk                  −2.0 ps             −6.2 ps (5
                                                           endpoints, inputs
                                                           ``fab*_ready``)
hold, fast, core_clk                   −57.9 ps, 2,007     −57.1 ps, 994
                                       of 5,000 sampled    of 5,000 sampled
hold, slow, core_clk                   −33.3 ps            −24.4 ps
=====================================  ==================  ==================

With the SRAMs clocked 50 ps ahead, the hold misses into the SRAM write
data are gone, and half as many endpoints miss. The worst ones now run from
the spine stage of a drain channel into its output skid registers. A
timing session on this database (global-route parasitics, fast corner)
shows why::

    launch   u_drain2.u_spine_stage.u_beat ... q_n[196]/CLK      391.8 ps
    capture  u_drain2.u_output/gen_skid[0].u_skid.q[196]/CLK      553.7 ps
             of which clkbuf_5_15__f_clk -> clkbuf_leaf_171_clk    70.7 ps wire,
             212 ps slew

The tree's last level before the leaves, ``clkbuf_5_15__f_clk`` at
(338, 133) um, drives 17 leaf buffers spread from x 333 to 416 um, up to
80 um away, on one unbuffered net. The tree's repeater distance
(``CTS_BUF_DISTANCE`` = 100 um) leaves such branches alone. On the
placement estimate that net was fast enough for the hold repair to balance
it; on the global route it is not.

3 Detailed route
================

The router ran its iterations 0 and 1 (``-droute_end_iter 1``) in 2 h 41 min
on 8 threads, with a peak of 24 GB, and left 4,571 markers. Both iterations
ran slower than in top-route-1 while the partition's rebuild used 6 more
threads.

=========  ==================  ==================
Iteration  top-route-1         top-route-2
=========  ==================  ==================
0          24,109 (60 min)     23,353 (73 min)
1          5,988 (95 min)      4,571 (87 min)
=========  ==================  ==================

The wider bands hardly changed the first count. The marker report after
iteration 1 (``5_route_drc.rpt-1.rpt``), counted by
``scripts/drc_markers.py`` over the regions of
``flow/dce_top/drc_regions.txt``, shows why::

    leg_logic      2,791   61.1%   (x 182 to 375 um, y 0 to 200 um)
    output_bands   1,391   30.4%
    sram_columns     211    4.6%
    spine_arm        178    3.9%

    x 320 y  80    576      x 340 y 140    424      x 340 y  80    229
    x 340 y 100    471      x 340 y 120    259      x 340 y 160    108

Nearly half of all markers lie in one cluster of 40 x 100 um (x 320 to
360 um, y 80 to 180 um), the register file and completion counters with
their read multiplexers: 10,510 cells there (2,507 OAI22, 1,945 buffers,
1,887 scan flops, 99 clock gates), 2.6 cells per um2, with one 10 x 10 um
square of it 92% full after repair. The cells fill only 44% of the cluster
on average but bring many pins. The bands at the east edge hold most of
the rest. The SRAM pin columns and the spine, which were the suspects, hold
under 9% together. The most frequent markers are spacing on M3,
end-of-line keep-out on M2 and M4, and shorts on M2 to M4, as in
top-route-1.

Timing after the two iterations, on OpenRCX parasitics of the unfinished
route (``build/dce_top/timing/5_route.rpt``), func mode:

=====================================  =====================================
Figure                                 top-route-2, after iteration 1
=====================================  =====================================
setup, slow, core_clk                  −86.9 ps, 22 endpoints, all inside
                                       the band of channel 1 (``older`` to
                                       the output registers)
setup, slow, lane clocks               +214.6 ps
hold, fast, core_clk                   −58.9 ps, 1,167 of 5,000 endpoints
                                       sampled, spine stage to output
                                       stage as at global route
hold, slow, core_clk                   −28.3 ps, 47 endpoints
hold, fast, lane clocks / hclk         +53.1 / +8.3 ps
=====================================  =====================================

4 Final stage and sign-off
==========================

The final stage stopped twice on its way to the first GDS of the top, and
both causes are mended in the flow:

- the final report deletes all routing obstructions before it writes the
  DEF, and stopped on the ones that the database itself keeps over the
  area outside the L (``ODB-1111``); ``flow/dce_top/pre_final_report.tcl``
  now skips those;
- the GDS merge found no layout for ``dce_port``; ``make top-final`` now
  hands it the partition's GDS (``ADDITIONAL_GDS``, the hold ECO's), which is
  also one of the stage's inputs.

A sign-off run of the physical and logic checks on this layout
(``--only``, without drc and the bench-based checks, output
``build/signoff/top-route-2``) was started on the GDS. Its first results
showed two configuration gaps at the top, both mended in
``signoff/dce_top.toml``: the low five bits of the fabric addresses and
``htrans[0]`` are constant or unread by design (the interface, sections 9.1
and 11.1) and are now listed with their reasons, and the static scan
crossing named a register that no longer ends a chain in this layout.

Results of that run as far as it had come when this record was written::

    PASS  lock, size, placement, design, equiv, grid, parasitics, corners
    FAIL  structure    20 constant fabric address bits, htrans[0] unread
                       (configuration, mended since)
    FAIL  crossings    stale static scan entry (configuration, mended since)
    FAIL  electrical   275 slew pins over 0.32 ns at SS (worst 0.42 ns),
                       2 capacitance pins in channel 1's band
    FAIL  slack        setup func SS -86.9 ps (22); hold func FF -58.9 ps
                       (1,168), TT -44.6 ps (292), SS -28.3 ps (47); shift
                       mode: hold -226 ps at SS from scan_in[32] and along
                       the top's chains (2,301 to 4,252 endpoints by corner),
                       output hold -152 ps on scan_out, recovery of core_rst_n
                       into its synchronizer -311 ps
    FAIL  macros       lef/dce_port: 12 differences between the partition's
                       LEF view and its layout, not yet traced
    PASS  power        (each partition counted at its own 12.09 mW)
    FAIL  lvs          225 shorts left by the unfinished route, VDD to VSS
                       among them
    FAIL  ir           static drop 3.16% on VDD and 3.05% on VSS (1.5%
                       allowed at the top), worst at an SRAM next to the
                       partitions (u_staging1.u_ram2)

The shift-mode misses are new information: the top's flow repairs hold in
func mode only (the flow SDC with the scan enable free), while the
partition has a shift-mode hold step of its own. Each miss is in
``signoff/pending`` with its figure.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and SPEF (the top's
of this run, the partition's of port-eco-1; 318,673 instances, every net
annotated) in sta, one session per mode and corner. In func mode:

=====================================  ==================  ==================
Figure, func mode, flat                slow corner         fast corner
=====================================  ==================  ==================
setup, core_clk                        −86.9 ps            +195.3 ps
hold, core_clk                         −28.3 ps            −58.9 ps
hold, hclk                             +30.6 ps            +8.3 ps
boundary setup, into / out of the      +263.9 / +71.8 ps   +430.5 / +388.8 ps
partitions
boundary hold, into / out of the       +45.8 / +82.9 ps    −4.1 / −0.8 ps
partitions
core_clk insertion from the top pin    791.0 ps (600)      527.0 ps
core_clk skew across both levels       388.1 ps (100)      279.5 ps
lane clock skew / insertion            55.7 to 58.6 /      −
                                       218.2 to 223.1 ps
=====================================  ==================  ==================

The two boundary hold misses at the fast corner are a partition reset leaf
into ``u_port4`` (−4.1 ps) and a partition's staging write data into an SRAM
(−0.8 ps). The core clock misses both of its targets across the levels by
far: its latest sinks are the output registers in the bands. In shift mode
hold misses by 226.2 ps at SS (181.5 ps at FF) from ``scan_in[32]``,
removal by 212.9 ps of ``lane0_rst_n`` into a partition's read reset
synchronizer, and the maximum delay of ``core_rst_n`` into its synchronizer
by 311.1 ps.

5 What follows from it
======================

- The top's detailed route is bound by pin density in the register file
  cluster and in the bands, not by the SRAMs' pins. Spreading those cells
  at placement (padding, or a lower density there) is the next change to
  judge, first by the router's iteration-0 count in the cluster.
- The hold misses after routing come from the tree: the skid registers
  behind their clock gates are clocked 160 ps after the spine-stage
  registers at the fast corner, on a tree branch that is one long
  unbuffered net. A shorter repeater distance in the tree (trial top-cts-4,
  ``CTS_BUF_DISTANCE`` = 50) and smaller gated subtrees are the changes to
  judge at global route.
- A full detailed route at 8 threads takes more than five hours on this
  layout, so it has to start early in a session from a global route that
  is already judged.

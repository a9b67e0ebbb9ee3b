# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top placed on the L and routed, partitions blue, SRAMs grey, drain green, register file violet, completion red (run top-route-3)](runs/img/top-route-3.png)

## Status

Both levels exist at full size and the RTL is frozen (the specification,
section 8.7). **The partition `dce_port` is signed off**: after a hold ECO
on its routed database (run port-eco-1, six threshold-voltage swaps, no new
wiring) its full sign-off run gives SIGNOFF PASS, with all 26 applicable
checks passing, among them slack at every corner in both modes, drc, lvs,
routing, gatesim, equivalence, rtl, crossings, clocks, IR drop, power,
coverage and mutants. Rebuilt from a clean checkout, the partition came out
identical up to its final routed database, and its ECO made the same six
swaps; the first such rebuild lost the router's patches in the ECO
and failed routing and lvs (run clean-port-1), which the ECO script now
avoids (run clean-port-2). Rebuilt once more on a machine that had not
built it before, it again went through the same router marker counts and
ECO figures, and its sign-off run gave SIGNOFF PASS with 28 checks (run
clean-port-3).

**The top `dce_top` is not signed off.** Its layout top-route-3 (flow of
commit `58cbebc`) is the first top routed in full: padded placement
loosened the register file cluster that held nearly half of the router's
markers before, and detailed route on 14 threads ended with no marker after
ten iterations (4 h 14 min). Its sign-off run (run top-route-3, `--only`,
every check but drc, gatesim and the function checks) passes routing,
static IR drop (1.17% on VDD and 1.14% on VSS against the top's 1.5%, with
the grid of run top-grid-1), macros, grid, placement, power, equivalence,
the logic checks, sdc, constrained and exceptions. Its first GDS drew every
standard cell twice, since the GDS merge added the partition's own copies
to the kit's; the merge now takes a copy of the partition's GDS with the
kit's cells left empty (`scripts/macro_gds.py`), and on the GDS so merged
lvs passes all seven items and crossings passes with the shift-mode lane
resets listed. Still open: setup misses by 48.4 ps at the slow corner (11
endpoints in the output stages) and fast-corner hold by 44.1 ps (774
endpoints), 13 pins over the slew limit at the slow corner, the clock check
(port registers' arrival up to 120.8 ps from their mean against 47.1 ps,
and two clock pins at 174.4 ps against 60 ps at the typical corner),
shift-mode hold of the partitions' outputs into the SRAMs (152.4 ps at FF
on the func-mode partition views, 22.9 ps in flat timing), the tree's
insertion and skew across both levels (767.8 and 334.7 ps against 600 and
100 ps) and drc, which has no complete run: its run on the re-merged GDS was
stopped after 149 of 572 windows, and the 168,867 markers of the seven rules
recorded from it (of 180,248) all lie in rules that sign-off counts as
broken by stock blocks too and does not judge, most of them the via-width
rules on the power grid's via arrays, so the grid stands as it is. Each stands in `signoff/pending` with its cause.

The tree now brings the registers on port paths to the clock's mean
arrival, which sign-off holds them to within 47.1 ps of at every corner
(`flow/dce_top/port_clocks.tcl`, after the tree and before timing repair):
a clock gate whose port registers are late gets a tap buffer of its own,
fed one level further up the tree each round, early port registers get
delay buffers, a register clock pin over 55 ps gets a buffer beside it, and
the scan input of the hclk entry mux gets delay buffers until the AHB
registers meet the scan clock's mean in shift mode. The top was rebuilt
with it in this checkout on a new machine (run top-route-4, flow of commit
`d3c3c16`): after the tree the worst port register lies +13.7 ps from the
mean at the slow corner and +20.7 ps at the fast corner in func mode, and
+13.8 and +25.7 ps in shift mode (placement parasitics; +86.9 ps before the
step), setup reads −3.0 ps at the slow corner (the `fab*_ready` inputs)
against −22.4 ps in top-route-3, and fast hold +5.0 ps. A first version of
the step that hung the late gates on the upper nets themselves slowed the
neighbouring branches so much that hold repair broke setup by 276 ps; it
was replaced before routing (see the record). Global route ended without
overflow; after its hold repair (now in a session of its own, and no
longer reading a freed path in its report, which had stopped it on signal
11) the flow reads setup −45.2 ps at the slow corner, all from the
`fab*_ready` inputs into the output stages, whose registers and clock gate
now clock at or before the mean, and fast hold −14.6 ps on 35 endpoints,
with global-route parasitics. Detailed route, the final stage and
sign-off of top-route-4 are still to run, so every routed top figure below
is still top-route-3's.

The top's hold is left to a routed ECO (`make top-eco`: hold buffers on
the final database, only the touched nets routed again). On top-route-3
its repair reached +8.0 ps before routing, but its route first stopped on
a pin that the new cells had left without access (DRT-1231), which the
script now mends by routing that pin's net again; a later attempt left
5,801 markers after the router's first iteration of 80 min, since the
router did not keep to the touched nets, and was stopped (run top-eco-2),
so the ECO has no result yet. The next rebuild
repairs hold right after global route instead, on the global route's
parasitics written once (trial top-grt-hold-1: −36.3 to +4.1 ps with 943
buffers in 12 min, where the flow's own repair had managed 230 iterations
in 15 min). The mutant check catches 25 of 30 at the top, where 26 are
needed (run mutants-4). `make signoff` has not run end to end from a clean
checkout, since the top's full route alone takes over four hours. The
figures below come from commit `fc619ae` for the partition (and `399a0ef`
for its clean rebuilds, clean-port-2 and clean-port-3), `58cbebc` for
top-route-3 and `d3c3c16` for top-route-4, with the runs named beside
them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained workload | at least 106.0 Gb/s | 106.14 Gb/s | port-eco-1 sign-off, bench `workload` |
| Last lane word to staging write | at most 22 cycles | 15.56 cycles | port-eco-1 sign-off, bench `latency` |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +18.3 / +86.7 / +113.1 ps (sign-off, extracted) | port-eco-1 sign-off, clean-port-2 |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +37.7 / +21.6 / +10.3 ps | port-eco-1 sign-off |
| Setup / hold, dce_port, shift | slack at least 0 | setup +565.9 ps at SS, hold +37.7 / +21.6 / +5.6 ps at SS / TT / FF | port-eco-1 sign-off, clean-port-2 |
| Slew, capacitance, fanout, dce_port | Liberty and SDC limits | pass | port-eco-1 sign-off |
| Slew, capacitance, dce_top | Liberty and SDC limits | **13** pins over the slew limit at SS (worst 0.549 ns against 0.32), 6 at TT, 5 at FF; **1** pin at 24.09 fF against 23.04 | top-route-3 sign-off run (`--only`) |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | core_clk −26.2 ps (2.8%), lanes +36.9 ps, on the routed partition's views | top-place-6 |
| Setup / hold, dce_top, func, after the tree | slack at least 0 | setup **−22.4 ps** at SS (two inputs `fab*_ready`), hold +3.7 ps at FF and +10.6 ps at SS, placement parasitics | top-route-3 |
| Setup / hold, dce_top, func, after the tree, rebuilt with the port clock step | slack at least 0 | setup **−3.0 ps** at SS (5 endpoints: `fab*_ready` inputs, one lookup register, `crd0_flit`), hold +5.0 ps at FF and +17.9 ps at SS, placement parasitics | top-route-4 |
| Setup / hold, dce_top, func, global route, rebuilt with the port clock step | slack at least 0 | setup **−45.2 ps** at SS (34 endpoints, all from `fab*_ready`), hold **−14.6 ps** at FF (35 endpoints), +23.0 ps at SS | top-route-4 |
| Port registers from the clock's mean arrival, dce_top | 47.1 ps at every corner | routed: **120.8 ps** at SS (top-route-3 sign-off); with the port clock step, at global route: +13.6 / +20.7 ps (func, SS / FF), +13.6 / +29.0 ps (shift), global-route parasitics, not yet judged by sign-off | top-route-3 sign-off run, top-route-4 |
| Setup / hold, dce_top, func, global route | slack at least 0 | setup **−22.7 ps** at SS (five inputs `fab*_ready`), hold **−36.3 ps** at FF (668 of 5,000 endpoints sampled), **−10.2 ps** at SS | top-route-3 |
| Setup / hold, dce_top, func, routed (sign-off) | slack at least 0 | setup **−48.4 ps** at SS (11 endpoints), hold **−17.3 / −23.5 / −44.1 ps** at SS / TT / FF (15 / 314 / 774 endpoints) | top-route-3 sign-off run (`--only`) |
| Hold, dce_top, shift, routed (sign-off) | slack at least 0 | **−85.9 / −126.1 / −152.4 ps** at SS / TT / FF, partition outputs into the SRAMs on func-mode views (−22.9 ps at FF in flat timing); output hold of `scan_out[1]` **−164.4 ps** | top-route-3 sign-off run, `make flat-timing` |
| Global route overflow, dce_top | none | 0 (after 17 extra iterations); at the spine's turn 15 of 27,738 gcells at 90% or more | top-route-3, top-route-1 (`make top-congestion`) |
| Detailed route markers, dce_top | none | 0 after ten iterations (4,571 after two in top-route-2); sign-off routing passes | top-route-3 |
| DRC, dce_top | clean | no complete run; in the first 149 of 572 windows, 168,867 of 180,248 markers lie in seven rules that sign-off does not judge (stock: via-width rules V7.M8, V2.M3, V5.M6, V6.M7 AUX.2 on the grid's via arrays, LIG.S.4-5, M4.S.5, V1.S.4, M5.S.5), the rest not recorded | top-route-3 drc run (stopped) |
| LVS, dce_top | clean | passes, 7 of 7 items, on the GDS merged with the partition copy of `scripts/macro_gds.py` | top-route-3 (lvs run on a copy of its database) |
| Starting utilization, dce_port | 58% | 58.0% | port-route-4 |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-6 |
| Channels between partitions | at most 12 um | 11.64 um | top-place-6 |
| SLVT share of cells | at most 28% | dce_port 5.32%, dce_top 10.9% | port-eco-1, top-place-6 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 57.1 and 60.3 / 227.1 and 235.7 ps | port-eco-1, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: 77.5 / **347.8 ps**, over its 250 ps share; across both levels, flat on the routed top: skew **334.7 ps**, insertion **767.8 ps** at SS (233.9 / 503.8 ps at FF) | port-route-4, top-route-3 (`make flat-timing`) |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 407.1 / 11.8 ps at SS, 190.6 / 4.9 ps at FF (the four buses of one partition) | port-eco-1, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.23% (VDD) and 0.27% (VSS); top 1.17% (VDD, 8.20 mV) and 1.14% (VSS, 7.96 mV) | port-eco-1 sign-off, top-route-3 sign-off run (`--only`) |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.6% / 99.6% at the top | port-eco-1 sign-off, mutants-4 (`--only coverage`) |
| Mutants caught, full / control draw | 26 of 30 / 14 of 20 | partition 28 / 15, top **25** / 19 | port-eco-1 sign-off, mutants-4 |
| No control output unknown after reset (four-state, Icarus) | none unknown | none at either level, on the netlists | port-eco-1, `make check-four-state` |
| Cells, dce_port (estimate 24,000) | | 26,365 synthesized by the sign-off count, 32,300 placed with taps and repair, at EB_DEPTH 12 | port-route-4 |
| Cells, dce_top's own (estimate 15,000) | | 42,119 logic cells at the size check (ceiling 45,000), 56,265 placed | top-place-5, top-place-6 |

The frozen outline (the specification, section 8.7): the partition is
138.294 um x 70.2 um (9,708.2 um2, its cells filling 58.0% of the core). The
top's die is the L with vertices (0, 0), (430.056, 0), (430.056, 200.07),
(220.536, 200.07), (220.536, 648.0) and (0, 648.0) um, 184,826.0 um2 in a
bounding box of 430.056 um x 648.0 um (278,676.3 um2), at 52.5%. The
elastic buffer depth is 12, the
nearest in the accepted range to the partition's size estimate (the
specification, section 8.2, gives the counts). Open items are listed in
`signoff/pending`, and the run records in `runs/` give each cause.

The project's own four-state reset check runs on netlists (the top's
synthesized netlist with the partition's final one), because Icarus 13
cannot build the partition's RTL, whose CRC check holds a packed array
parameter. Its run on the top's RTL is therefore not made.

## Using it

The project needs the machine's `signoff` command (the sign-off tool), the
OpenROAD flow scripts in `$FLOW_HOME` with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog 13, KLayout and, for `make model` only, Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutant checks at both levels (CI's test command) |
| `bash .ci/run` | the whole CI sequence |
| `make port-place`, `make top-place` | each level through detailed placement |
| `make port-final`, `make top-final` | each level through clock tree, routing and GDS |
| `make port-eco` | the partition's fast-corner hold ECO on its routed database (threshold-voltage swaps, no new wiring) |
| `make top-eco`, `make top-eco-check` | the top's fast-corner hold ECO on its routed database (hold buffers, the touched nets routed again), and its check, which fails on any hold miss at the fast corner or setup miss at the slow corner |
| `make top-congestion` | the top's global-route congestion map after the tree, with figures at the spine's turn |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) under `build/views` |
| `make signoff` | both levels from RTL to GDS, `signoff` with `--record`, then the project's own checks |
| `make flat-timing` | flat timing of the top with its eight partitions (own script) |
| `make port-gpl`, `make early` | the partition through global placement, and `signoff --early` on both levels |
| `make port-check` | floorplan and scan targets of the placed partition |
| `make check-gray`, `check-vt`, `check-scan`, `check-four-state`, `check-clocks` | the project's own checks |
| `make model` | the Murphi protocol models |

`build/` is the working folder of every stage. A stage runs again only when
the content of its inputs changes.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | RTL: wrappers, the partition, the top |
| `models/` | two-port simulation model of the staging SRAM |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated test inputs |
| `model/murphi/` | protocol models |
| `flow/` | ORFS settings, SDC by mode and hook scripts of both levels |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes, protocol model results |
| `runs/` | run table, run records and layout pictures |

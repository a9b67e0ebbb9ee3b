# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top on the L after the clock tree, partitions blue, SRAMs grey, drain green, register file violet, completion red (run top-route-6)](runs/img/top-route-6.png)

## Status

Both levels exist at full size and the RTL is frozen (the specification,
section 8.7), with one later change for a sign-off report: the fabric
output register now has a clock gate for every 38 bits (run rtl-ready-1).
**The partition `dce_port` is signed off**: after a hold ECO on its routed
database (run port-eco-1, six threshold-voltage swaps, no new wiring) its
full sign-off run gives SIGNOFF PASS, with all applicable checks passing,
among them slack at every corner in both modes, drc, lvs, routing, gatesim,
equivalence, rtl, crossings, clocks, IR drop, power, coverage and mutants.
Rebuilt from a clean checkout, the partition came out identical up to its
final routed database, and its ECO made the same six swaps; the first such
rebuild lost the router's patches in the ECO and failed routing and lvs
(run clean-port-1), which the ECO script now avoids (run clean-port-2).
Rebuilt on machines that had not built it before, it went through the same
router marker counts and ECO figures twice more, and each sign-off run gave
SIGNOFF PASS with 28 checks (runs clean-port-3 and clean-port-4, the latter
in 1 h 41 min to its views on 6 threads).

**The top `dce_top` is not signed off.** Its last routed and signed
layout is top-route-4, on the RTL before the sliced output register: the
flow of commit `d3c3c16` to global route, detailed route clean after 19
iterations (2 h 32 min on 14 threads), the final stage, and the ECO of
`make top-eco` (commit `71d70ae`: 24 clock nets renamed apart from the
buffers that share their names, then 45 threshold-voltage swaps for setup
and 608 for hold, with no new wiring). Its sign-off run (`--only`, every
check but drc, gatesim, coverage, mutants, faults and rebuilt;
configuration of commit `a8a2eac`) gives SIGNOFF PARTIAL with 22 checks
passing, among them routing, lvs (7 of 7), static IR drop (1.18%),
equivalence, crossings, sdc, constrained and exceptions, and three open:

- slack: setup −54.0 ps at the slow corner on 4 endpoints, the worst from
  `fab1_ready` into channel 1's output clock gate enable; fast hold
  −24.4 ps on 139 endpoints and −1.9 ps on one at the typical corner;
  shift-mode hold up to −155.8 ps, nearly all of it the partitions' outputs
  into the SRAMs, which the func-mode partition views time from the wrong
  clock pin (trial top-views-1), and `scan_out[1]`'s output hold;
- clocks: the port clock step took the port registers outside the 47.1 ps
  window around the mean from 922 of 1,200 (top-route-3) to 6 at the slow
  corner and 8 at the others (worst 102.3 ps); two clock pins read 61.8 ps
  of slew at the typical corner against 60;
- electrical: 83 pins over the slew limit at the slow corner and one over
  its capacitance limit, all in the output stages at the east edge, whose
  routed wires came out longer than global route estimated.

drc was not run on top-route-4: its run on top-route-3 did not end within a
session, and the 168,867 markers of the seven rules recorded from its first
149 of 572 windows (of 180,248) all lie in rules that sign-off counts as
broken by stock blocks too and does not judge. Flat timing of top-route-4
across both levels (`make flat-timing`) reads the same misses and more:
setup −116.8 ps at the slow corner on the same clock gate enable, whose
input budget counts from a mean over the partitions' registers too, and
`core_clk` insertion and skew of 792.1 and 389.8 ps against 600 and 100,
and in shift mode hold −108.7 ps at the fast corner on the AHB inputs,
which that build's shift-mode repair left out, and −37.3 ps on paths out
of the partitions.
Each open item stands in `signoff/pending` with its cause.

The current layout, top-route-6 (commit `a2b2472`, rebuilt from synthesis
on a replaced machine), carries the sliced output register and the fixes
found since: partition views with arcs from its `scan_clk` pin, each
fabric channel's `valid` and `ready` pins in the middle of its pins, the
repair after global route on the project's SDC read again, the scan chains
stitched after the output and spine stages are moved, the partitions' scan
outputs in the shift-mode hold repair, a 15 ps hold target after global
route, and one tap for the late clock gates on one tree buffer. It is
placed on the partition's views after its tree, so the top no longer
waits for the partition's detailed route. At global route it reads, on the
flow's report: no overflow, setup −28.6 ps at the slow corner on 16
endpoints (row-valid paths into SRAM read addresses, whose hold repair
cost their setup; no ready input into a clock gate enable), and fast hold
−4.9 ps on one endpoint (top-route-4: −45.2 ps on 34 and −14.6 ps on 35).
Its detailed route, ECO and sign-off are not yet part of the record, so
the open items above are those of top-route-4.

The top's port budgets count from the mean clock arrival, so the tree
brings the registers on port paths there (`flow/dce_top/port_clocks.tcl`,
after the tree and before timing repair): the late clock gates on one
tree buffer get a tap buffer of their own, fed one level further up the
tree each round, early port registers get delay buffers, a register clock
pin over 55 ps gets a buffer beside it, and the scan input of the hclk
entry mux gets delay buffers until the AHB registers meet the scan clock's
mean in shift mode. The mutant check catches 26 of 30 at the top, the
number needed, since the bench drives aborts and releases at the output
hand-off under a fabric that waits for valid (run mutants-5). `make
signoff` has not run end to end from a clean checkout. The figures below
come from commit `fc619ae` for the partition (and `399a0ef` for its clean
rebuilds, clean-port-2 to clean-port-4), `58cbebc` for top-route-3,
`d3c3c16` with the ECO of `71d70ae` for top-route-4, `807a708` for
top-route-5 and `a2b2472` for top-route-6, with the runs named beside
them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained workload | at least 106.0 Gb/s | 106.14 Gb/s | port-eco-1 sign-off, bench `workload` |
| Last lane word to staging write | at most 22 cycles | 15.56 cycles | port-eco-1 sign-off, bench `latency` |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +18.3 / +86.7 / +113.1 ps (sign-off, extracted) | port-eco-1 sign-off, clean-port-2 |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +37.7 / +21.6 / +10.3 ps | port-eco-1 sign-off |
| Setup / hold, dce_port, shift | slack at least 0 | setup +565.9 ps at SS, hold +37.7 / +21.6 / +5.6 ps at SS / TT / FF | port-eco-1 sign-off, clean-port-2 |
| Slew, capacitance, fanout, dce_port | Liberty and SDC limits | pass | port-eco-1 sign-off |
| Slew, capacitance, dce_top | Liberty and SDC limits | **83** pins over the slew limit at SS (worst 0.485 ns against 0.32), 62 at TT, 59 at FF, all in the output stages; **1** pin at 24.33 fF against 23.04 | top-route-4 sign-off run (`--only`) |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | core_clk −26.2 ps (2.8%), lanes +36.9 ps, on the routed partition's views; top-route-6: core_clk −46.1 ps (4.9%), lanes +21.6 ps, on the views after the partition's tree | top-place-6, top-route-6 |
| Setup / hold, dce_top, func, after the tree | slack at least 0 | setup **−3.0 ps** at SS (5 endpoints), hold +5.0 ps at FF, placement parasitics (top-route-5: −2.9 and +5.1 ps; top-route-6: **−25.1 ps** on 29 and +5.0 ps) | top-route-4, top-route-5, top-route-6 |
| Setup / hold, dce_top, func, global route | slack at least 0 | setup **−45.2 ps** at SS (34 endpoints, all from `fab*_ready`), hold **−14.6 ps** at FF (35); top-route-5: setup **−29.7 ps** (36), hold **−49.4 ps** (5); top-route-6: setup **−28.6 ps** (16, row valid into SRAM read addresses), hold **−4.9 ps** (1) | top-route-4, top-route-5, top-route-6 |
| Setup / hold, dce_top, func, routed (sign-off) | slack at least 0 | setup **−54.0 ps** at SS (4 endpoints, the worst `fab1_ready` into an output clock gate enable), hold +16.2 / **−1.9 / −24.4 ps** at SS / TT / FF (0 / 1 / 139 endpoints) | top-route-4 sign-off run (`--only`) |
| Hold, dce_top, shift | slack at least 0 | routed: **−88.9 / −125.9 / −155.8 ps** at SS / TT / FF, partition outputs into the SRAMs on func-mode views; output hold of `scan_out[1]` **−146.2 / −155.2 / −162.7 ps**; at global route of top-route-5, on views with `scan_clk` arcs: **−62.5 ps** at FF on 14 endpoints (the `fab*_ready` inputs) | top-route-4 sign-off run, top-route-5 |
| Port registers from the clock's mean arrival, dce_top | 47.1 ps at every corner | **102.3 / 95.2 / 90.6 ps** at SS / TT / FF, 6 / 8 / 8 of 1,200 over (922 over at SS in top-route-3) | top-route-4 sign-off run |
| Clock pin slew at TT, dce_top | 60 ps | **61.8 ps** on 2 pins | top-route-4 sign-off run |
| Global route overflow, dce_top | none | 0 in top-route-4, top-route-5 and top-route-6; at the spine's turn 15 of 27,738 gcells at 90% or more (top-route-1) | top-route-4 to top-route-6, top-route-1 (`make top-congestion`) |
| Detailed route markers, dce_top | none | 0 after 19 iterations; sign-off routing passes | top-route-4 |
| DRC, dce_top | clean | no complete run; in the first 149 of 572 windows, 168,867 of 180,248 markers lie in seven rules that sign-off does not judge (stock: via-width rules V7.M8, V2.M3, V5.M6, V6.M7 AUX.2 on the grid's via arrays, LIG.S.4-5, M4.S.5, V1.S.4, M5.S.5), the rest not recorded | top-route-3 drc run (stopped) |
| LVS, dce_top | clean | passes, 7 of 7 items, on the GDS merged with the partition copy of `scripts/macro_gds.py` | top-route-4 sign-off run |
| Starting utilization, dce_port | 58% | 58.0% | port-route-4 |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-6 |
| Channels between partitions | at most 12 um | 11.64 um | top-place-6 |
| SLVT share of cells | at most 28% | dce_port 5.32%, dce_top 10.9% | port-eco-1, top-place-6 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 57.1 and 60.3 / 227.1 and 235.7 ps | port-eco-1, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: 77.5 / **347.8 ps**, over its 250 ps share; across both levels, flat on the routed top: skew **389.8 ps**, insertion **792.1 ps** at SS (287.8 / 535.2 ps at FF) | port-route-4, top-route-4 (`make flat-timing`) |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 407.1 / 11.8 ps at SS, 190.6 / 4.9 ps at FF (the four buses of one partition) | port-eco-1, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.23% (VDD) and 0.27% (VSS); top 1.18% (8.27 mV) on the worse rail | port-eco-1 sign-off, top-route-4 sign-off run (`--only`) |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.6% / 99.6% at the top | port-eco-1 sign-off, mutants-5 (`--only coverage`) |
| Mutants caught, full / control draw | 26 of 30 / 14 of 20 | partition 28 / 15, top 26 / 19 | port-eco-1 sign-off, mutants-5 |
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
| `make port-views` | the partition's final abstract and timing views, one corner a session, which the top's tree and later stages read: run it before them whenever the partition or `flow/dce_port/views.sdc` changes (`make views` and `make signoff` do) |
| `make port-early-views` | the partition's views after its tree, which the top's synthesis and placement read (`make top-synth` runs it); the top's tree stage fails if their LEF differs from the final one |
| `make port-eco` | the partition's fast-corner hold ECO on its routed database (threshold-voltage swaps, no new wiring) |
| `make top-eco`, `make top-eco-check` | the top's ECO on its routed database (nets named apart from their instances, then threshold-voltage swaps for setup and for hold, no new wiring), and its check, which fails on any hold miss at the fast corner or setup miss at the slow corner |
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

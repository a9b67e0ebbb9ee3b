# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top after global route on the L, partitions blue, SRAMs grey, drain green, register file violet, completion red (run top-route-3)](runs/img/top-route-3.png)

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
avoids (run clean-port-2).

**The top `dce_top` is not signed off.** It was rebuilt from synthesis on
the partition's current views (run top-route-3, commit `58cbebc`) with
padded placement, which loosened the register file cluster that held
nearly half of the router's markers in top-route-2, a power grid with its
own straps over the SRAMs (run top-grid-1: on the top-route-2 layout the
sign-off command's drop solve fell from 3.16% to 1.35% on VDD), a
shift-mode hold repair of the top's chains and scan ports, and slew and
capacitance margins at global route. Its global route has no overflow,
with setup 22.7 ps short at the slow corner on five `fab*_ready` inputs
and fast-corner hold up to 36.3 ps short on 668 of 5,000 endpoints sampled
(994 in top-route-2), since hold repair at global route proved too slow and
is left to a routed ECO that the top does not have yet. Its detailed route
on 14 threads left 22,768 markers after the router's first iteration
(23,353 in top-route-2) and was still running when these figures were
written. The
figures of the routed top and of its first sign-off run are those of the
earlier layout top-route-2 (commit `cbc22a4`), whose detailed route was
stopped after two router iterations with 4,571 markers: setup misses by
86.9 ps and fast-corner hold by 58.9 ps there, the tree misses the
insertion and skew targets across both levels (791.0 and 388.1 ps against
600 and 100 ps), and sign-off also found shift-mode hold misses, 275 slew
misses and the 3.16% drop, each in `signoff/pending`. Shift mode still
times the partitions' outputs into the SRAMs about 150 ps short, because
the partition views are written in func mode while the partitions shift on
their own scan_clk pin. The mutant check catches 25 of 30 at the top,
where 26 are needed (run mutants-4). `make signoff` has not run end to end
from a clean checkout, since the top's full route does not fit one
session. The figures below come from commit `fc619ae` for the partition (and
`399a0ef` for its clean rebuild, clean-port-2), `cbc22a4` for top-route-2
and `58cbebc` for top-route-3, with the runs named beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained workload | at least 106.0 Gb/s | 106.14 Gb/s | port-eco-1 sign-off, bench `workload` |
| Last lane word to staging write | at most 22 cycles | 15.56 cycles | port-eco-1 sign-off, bench `latency` |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +18.3 / +86.7 / +113.1 ps (sign-off, extracted) | port-eco-1 sign-off, clean-port-2 |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +37.7 / +21.6 / +10.3 ps | port-eco-1 sign-off |
| Setup / hold, dce_port, shift | slack at least 0 | setup +565.9 ps at SS, hold +37.7 / +21.6 / +5.6 ps at SS / TT / FF | port-eco-1 sign-off, clean-port-2 |
| Slew, capacitance, fanout, dce_port | Liberty and SDC limits | pass | port-eco-1 sign-off |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | core_clk −26.2 ps (2.8%), lanes +36.9 ps, on the routed partition's views | top-place-6 |
| Setup / hold, dce_top, func, after the tree | slack at least 0 | setup **−22.4 ps** at SS (two inputs `fab*_ready`), hold +3.7 ps at FF and +10.6 ps at SS, placement parasitics | top-route-3 |
| Setup / hold, dce_top, func, global route | slack at least 0 | setup **−22.7 ps** at SS (five inputs `fab*_ready`), hold **−36.3 ps** at FF (668 of 5,000 endpoints sampled), **−10.2 ps** at SS | top-route-3 |
| Setup / hold, dce_top, func, after two router iterations (OpenRCX) | slack at least 0 | setup **−86.9 ps** at SS (22 endpoints), hold **−58.9 ps** at FF (1,167 of 5,000 sampled), **−28.3 ps** at SS | top-route-2 |
| Global route overflow, dce_top | none | 0 (after 17 extra iterations); at the spine's turn 15 of 27,738 gcells at 90% or more | top-route-3, top-route-1 (`make top-congestion`) |
| Detailed route markers, dce_top | none | **4,571** after the router's iterations 0 and 1 (route stopped there on purpose); **22,768** after iteration 0 of the rebuilt top, route still running | top-route-2, top-route-3 |
| Starting utilization, dce_port | 58% | 58.0% | port-route-4 |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-6 |
| Channels between partitions | at most 12 um | 11.64 um | top-place-6 |
| SLVT share of cells | at most 28% | dce_port 5.32%, dce_top 10.9% | port-eco-1, top-place-6 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 57.1 and 60.3 / 227.1 and 235.7 ps | port-eco-1, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: 77.5 / **347.8 ps**, over its 250 ps share; across both levels, flat on the unfinished top: skew **388.1 ps**, insertion **791.0 ps** at SS (279.5 / 527.0 ps at FF) | port-route-4, top-route-2 (`make flat-timing`) |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 407.1 / 11.8 ps at SS, 190.6 / 4.9 ps at FF (the four buses of one partition) | port-eco-1, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.23% (VDD) and 0.27% (VSS); top **3.16%** (VDD) and **3.05%** (VSS) on the unfinished top-route-2, and 1.35% (VDD) on that layout with the new grid (sign-off's solver, VDD only, a trial) | port-eco-1 sign-off, top-route-2 sign-off run (`--only`), top-grid-1 |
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

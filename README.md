# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top placed on the L, partitions blue, SRAMs grey, drain green (run top-place-5)](runs/img/top-place-5.png)

## Status

Both levels exist at full size. The partition is routed to GDS and has been
through two full sign-off runs. The second (run port-route-3) passes 24
checks, among them drc, lvs, routing, gatesim, equivalence, rtl, crossings,
clocks, IR drop and power, and misses two by a little: three pins up to 43 ps
over the slew limit, and one shift-mode hold endpoint by 2.9 ps at the fast
corner. Both are listed in `signoff/pending`. The top is
placed on the L at −57.8 ps on core_clk (6.1% of the period, against the
5% aim) and −34.3 ps on the lanes (run top-place-5, on the committed RTL;
−38.3 ps before a one-line loop fix, with the placement moving the worst
path). Its first clock tree, built on the
placement before (run top-cts-1), misses the insertion and skew targets by
far, and its global route overflows at the west edge, where the partitions
leave no row for the lane input buffers, so the top has no detailed route or
GDS yet. **The design is not signed off, and the RTL is not frozen.**
The mutant check passes at the partition and misses at the top (23 of 30
where 26 are needed, run mutants-2), and the bench's twelve runs take 28.8 s. The figures
below come from commit `3dae965` and the runs named beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained workload | at least 106.0 Gb/s | 106.14 Gb/s | mutants-2, bench `workload` |
| Last lane word to staging write | at most 22 cycles | 15.56 cycles | mutants-2, bench `latency` |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +34.1 / +88.6 / +114.3 ps (sign-off, extracted) | port-route-3 |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +14.4 / +6.8 / +0.5 ps | port-route-3 |
| Setup / hold, dce_port, shift | slack at least 0 | +562.1 / +14.4 ps at SS, hold **−2.9 ps** at FF (one endpoint) | port-route-3 |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | core_clk **−57.8 ps**, lanes −34.3 ps, on the routed partition's views | top-place-5 |
| Setup, dce_top, core_clk, slow, after the tree | slack at least 0 | **−134.6 ps** on the placement of top-place-3, lane clocks +160.6 ps | top-cts-1 |
| Hold, dce_top, func | slack at least 0 | **−86.2 ps** at FF (143 endpoints) and −60.0 ps at SS after the first tree, placement parasitics | top-cts-1 |
| Starting utilization, dce_port | 58% | 58.0% (64.2% of the core after the tree, repair and routing) | port-place-2, port-route-3 |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-5 |
| Channels between partitions | at most 12 um | 11.61 to 11.64 um (floorplan unchanged since) | top-place-2 |
| SLVT share of cells | at most 28% | dce_port 5.69%, dce_top 10.9% | port-route-3, top-place-5 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 63.8 and 60.7 / 231.6 and 237.8 ps | port-route-3, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: 85.5 / **355.5 ps**, over its 250 ps share; the top's own registers and SRAM pins: **547 / 702 to 1,249 ps** after the first tree; across the levels not measured | port-route-2, top-cts-1 |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 293.1 / 9.2 ps at SS, 139.7 / 4.5 ps at FF (the four buses of one partition) | port-route-3, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.28%; top not measured | port-route-3 |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.6% / 98.9% at the top | port-route-3, mutants-2 |
| Cells, dce_port (estimate 24,000) | | 24,717 logic cells synthesized, 29,738 placed with taps and repair, at EB_DEPTH 12 | port-route-3 |
| Cells, dce_top's own (estimate 15,000) | | 42,119 logic cells at the size check (ceiling 45,000), 56,441 placed (15,925 of them buffers and inverters) | top-place-5 |

The partition's outline is 138.294 um x 70.2 um. The top's die is the L with
vertices (0, 0), (430.056, 0), (430.056, 200.07), (220.536, 200.07),
(220.536, 648.0) and (0, 648.0) um. The elastic buffer depth is 12, the
nearest in the accepted range to the partition's size estimate (the
specification, section 8.2, gives the counts). Open items are listed in
`signoff/pending`, and the run records in `runs/` give each cause.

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

# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top placed on the L, partitions blue, SRAMs grey, drain green (run top-place-3)](runs/img/top-place-3.png)

## Status

Both levels exist at full size. The partition is routed to GDS and has been
through one full sign-off run (run port-route-2): 23 checks passed, among them
drc, lvs, gatesim, equivalence, rtl, IR drop and power, and four failed. The
crossing schemes have since been listed (the check passes on that database),
and the three other misses (four scan ports without a buffer, three pins
22 ps over the slew limit, hold in shift mode between the lane and core
trees) are fixed in the flow, which is rebuilding the partition. The top is
placed on the L with the rebuilt reset tree (run top-place-3) and misses
core_clk by up to 235 ps at placement. Its first clock tree (run top-cts-1)
misses the insertion and skew targets by far, and its global route overflows
at the west edge, where the partitions leave no row for the lane input
buffers, so the top has no detailed route or GDS yet. **The design is not signed off, and the RTL is not frozen.**
The mutant check passes at the partition and misses at the top by one (25 of
30, run mutants-2), and the bench's twelve runs take 28.8 s. The figures
below come from commit `582d0fe` and the runs named beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained workload | at least 106.0 Gb/s | 106.14 Gb/s | mutants-2, bench `workload` |
| Last lane word to staging write | at most 22 cycles | 15.56 cycles | mutants-2, bench `latency` |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +29.0 / +88.4 / +113.2 ps (sign-off, extracted) | port-route-2 |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +18.9 / +9.8 / +3.4 ps | port-route-2 |
| Setup / hold, dce_port, shift, SS | slack at least 0 | +568.1 / **−92.4 ps** (fixed in the flow, rebuild running) | port-route-2 |
| Setup, dce_top, core_clk, slow | slack at least 0 | placed: **−235.4 ps** (channel-3 stall), lane words −71 ps against an old abstract; after the first tree with the routed partition's views: **−134.6 ps**, lane clocks +160.6 ps | top-place-3, top-cts-1 |
| Hold, dce_top, func | slack at least 0 | **−86.2 ps** at FF (143 endpoints) and −60.0 ps at SS after the first tree, placement parasitics | top-cts-1 |
| Starting utilization, dce_port | 58% | 58.0% (63.7% of the core after the tree, repair and routing) | port-place-2, port-route-2 |
| Starting utilization, dce_top over the L | 52% | 52.1% | top-place-3 |
| Channels between partitions | at most 12 um | 11.61 to 11.64 um (floorplan unchanged since) | top-place-2 |
| SLVT share of cells | at most 28% | dce_port 5.64%, dce_top 9.5% | port-route-2, top-place-3 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 56.4 and 62.4 / 226.4 and 236.3 ps | port-route-2, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: 76.2 / **349.9 ps**, over its 250 ps share; the top's own registers and SRAM pins: **547 / 702 to 1,249 ps** after the first tree; across the levels not measured | port-route-2, top-cts-1 |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 106.1 / 7.1 ps at SS (the four buses of one partition) | port-route-2, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.23%; top not measured | port-route-2 |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.6% / 98.9% at the top | port-route-2, sign-off coverage |
| Cells, dce_port (estimate 24,000) | | 24,717 logic cells synthesized, 29,285 placed with taps and repair, at EB_DEPTH 12 | port-route-2 |
| Cells, dce_top's own (estimate 15,000) | | 54,822 placed (16,774 of them buffers and inverters) | top-place-3 |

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

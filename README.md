# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top placed on the L, partitions blue, SRAMs grey, drain green (run top-place-2)](runs/img/top-place-2.png)

## Status

The RTL, the testbench, the protocol models and both levels' constraints and
flows through placement exist at full size. The partition meets setup and
hold after its clock tree and global route, except the core reset's crossing
into its lane domains (−121 ps), and its detailed routing did not finish
(run port-route-1). The top is placed on the partition's abstract on the L-shaped die,
and misses timing on the core reset into the partitions and on the lane words
(run top-place-2). Neither level is routed or has been through a full
sign-off run, so **the design is not signed off**. The mutant check passes at the
partition (28 of 30 and 15 of 20) and misses at the top (25 of 30, where 26
are needed, run mutants-1), and the bench's eleven runs take 53 s together on
a loaded machine against the 40 s that the bench rules allow. The
figures below come from commit `05ffade` and the runs named beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained workload | at least 106.0 Gb/s | 106.09 Gb/s | bench `workload` |
| Last lane word to staging write | at most 22 cycles | 15.55 cycles | bench `latency` |
| Setup, dce_port, slow corner, func | slack at least 0 | after global route: core_clk +9.2 ps, lane clocks +109 ps, crossings −121.2 ps (core reset into the lane synchronizers) | port-route-1 |
| Setup, dce_top, slow corner, func | slack at least 0 | core_clk −895.8 ps (reset into the partitions), lane clocks −75 to −153 ps, fabric outputs +247 ps, hclk +528 ps (placed) | top-place-2 |
| Hold, dce_port, fast corner | slack at least 0 | +4.6 ps after global route | port-route-1 |
| Hold, dce_top | slack at least 0 | not measured (no clock tree) | |
| Starting utilization, dce_port | 58% | 58.0% | port-place-2 |
| Starting utilization, dce_top over the L | 52% | 52.0% | top-place-2 |
| Channels between partitions | at most 12 um | 11.61 to 11.64 um | top-place-2 |
| SLVT share of cells | at most 28% | dce_port 4.6%, dce_top 7.0% | port-place-2, top-place-2 |
| Clock skew, lane / core_clk | 80 / 100 ps | dce_port: 61 and 58 / 93 ps at the slow corner, placement estimates; top not built | port-route-1 |
| Insertion delay, lane / core_clk | 350 / 600 ps (core: 250 in the partition) | dce_port: 230 / 374 ps, over the partition's core share; top not built | port-route-1 |
| Gray bus delay and spread, every corner | 600 / 150 ps | 99.1 / 6.1 ps at the slow corner, estimated wires | port-place-2, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | not measured | |
| Cells, dce_port (estimate 24,000) | | 25,845 and 1,139 taps, at EB_DEPTH 12 | port-place-2 |
| Cells, dce_top's own (estimate 15,000) | | 56,266 placed (19,160 of them buffers and inverters) | top-place-2 |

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
| `make test` | lock, design, bench and mutant checks at both levels (CI's test command) |
| `bash .ci/run` | the whole CI sequence |
| `make port-place`, `make top-place` | each level through detailed placement |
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

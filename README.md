# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top on the L after its tree stage on the final RTL, partitions blue, SRAMs grey, drain green, register file violet, completion red (run top-route-9)](runs/img/top-route-9.png)

## Status

**Neither level is signed off.** The figures below come from commit
`4d0a057` (RTL, partition layout port-route-6), commit `45b0513` (the
partition's hold ECO and sign-off, and port-route-7), commit `15d5ef0`
(bench, coverage and mutants, `make test`), commit `15b1e0f` (the top's
layout top-route-9, whose later stages have the same inputs at the commits
that follow) and, for rows marked so, top-route-6 on the RTL before the
port repairs.

RTL. `make test` passes at both levels: 33 of 33 bench items at the top
and 18 of 18 at the partition, 106.14 Gb/s and 15.55 cycles. The
throughput goal holds for transmitters that send the flits of each chunk
back to back (Interface section 15.2); one that interleaves chunks holds
its slots longer and can fall below it (Specification section 8.1).

Partition (run port-route-6). Laid out on the frozen outline (138.294 x
70.2 um, 58.8% utilized) and routed clean; its hold ECO swaps one cell.
The sign-off run with `--record` on the ECO database reads OPEN: 26
checks pass, every slack item among them (func setup +15.7 ps at SS,
worst hold +3.0 ps in shift mode at FF), and clocks is open in
`signoff/pending` on clock pin slew of 61.7 ps at TT against 60, on 4
pins of one 30-sink leaf that spans 88.9 um. The project's clock check
reads core_clk insertion 295.0 ps at SS against the partition's 250 ps
share and skew 110.5 ps against 100: the tree builder puts five delay
buffers ahead of the ungated registers to match the gated branches, and
the latest sinks hang on a buffer that splits a wide leaf. The committed
flow clones each core clock gate as the leaf driver of up to 20 of its
registers, which takes out most of those delay buffers; taken through the
tree stage and global route on port-route-6's placement (run port-tree-1,
trial b), the check reads insertion 250.7 ps and skew 74.3 ps at SS at
the tree stage, and clock pin slew reads 42.5 ps at TT on global-route
parasitics. That partition has not been routed, and port-route-6 is the
partition of record.

Top (run top-route-9). Placed on the partition's views after its tree
(top-cts-8); its tree stage and the stages after it run on the final
views of port-route-6. Clock leaves over 60 um from their driver are fed
from the nearest branch of the last level, and the 32 SRAMs hang on a
branch of their own below the top's clock mux, one tap for each staging
unit, at 545.1 to 545.7 ps against a target of 551.5. After the tree
stage (placement parasitics) setup reads −0.2 ps at SS on 1 endpoint and
hold +4.8 ps at FF. Global route ends without overflow; after its hold
repair, hold reads +7.2 ps at FF and setup **−20.7 ps** at SS on 21
endpoints, drain 1's read tag into its lookup register, whose inputs also
carry the hold buffers of short paths from the register file. Detailed
route had 51 markers after 13 iterations and was still running when
these figures were taken, so the top is not yet routed on the present
RTL; rows marked top-route-6 describe the earlier RTL.

At the top, `make check-clocks` walks the clock across partition pins in
a linked hierarchy (run on the tree-trial netlist with the partition's
netlist and parasitics: 16 lane clocks and core_clk inside each partition
measured), and `make check-clocks-bad` fails as it must (every SRAM LATE,
by up to 617.1 ps). Neither flat check has run on a routed top of the
present RTL. `port-check` checks the frozen outline and the utilization
ceiling, and fails on a wrong outline (139.05 um) and a 55% ceiling.

Known weaknesses: mutants at the top are caught 26 of 30, exactly the
bar; the survivors are a core reset of one lane buffer's read side, one
lane's core reset synchronizer, a code-error status register's reset
(harmless, as the counter it feeds is still in reset), an SRAM writing
every cycle, and a slot pointer bit that changes only the read order,
which Interface section 9.4 leaves open; the first three and the SRAM are
not proved equivalent. A leading lane that stops
storing words between its overrun and the write side's limit keeps the
link up with nothing read until markers fill the buffer (about six marker
intervals); software's restart of Interface section 12.3 applies there.
A flit lost whole, four beats on both lanes, is found only at the next
marker. The bench takes 54 to 78 s against the 40 s that `signoff`
advises. `make signoff` has not run end to end from a clean checkout.

Rows on the top (dce_top) give the figures of top-route-6, on the RTL before the repairs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained and uneven-pair workloads | at least 106.0 Gb/s | 106.14 Gb/s | bench `workload,uneven_pairs` (commit `15d5ef0`, `make test`) |
| Last lane word to staging write | at most 22 cycles | 15.55 cycles | bench `latency` (commit `15d5ef0`) |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +15.7 / +70.2 / +102.0 ps (sign-off, extracted) | port-route-6 sign-off after the ECO |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +35.3 / +20.3 / +6.2 ps | port-route-6 sign-off after the ECO |
| Setup / hold, dce_port, shift | slack at least 0 | setup +564.6 ps at SS, hold +35.3 / +18.8 / +3.0 ps at SS / TT / FF (before the ECO's one swap: −0.18 ps at FF on 1 of 30,834 endpoints) | port-route-6 sign-off after the ECO |
| Slew, capacitance, fanout, dce_port | Liberty and SDC limits | pass; clock pin slew at TT **61.7 ps** against 60 on 4 pins (port-route-5: 67.2 ps) | port-route-6 sign-off |
| Slew, capacitance, dce_top | Liberty and SDC limits | **3** pins over the slew limit at SS (worst 0.342 ns against 0.32, channel 0's output skids), none at TT and FF, none over capacitance (top-route-4: 83 pins, worst 0.485 ns, and 1 over capacitance) | top-route-6 sign-off run (`--only`) |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | core_clk −26.2 ps (2.8%), lanes +36.9 ps, on the routed partition's views; top-route-6: core_clk −46.1 ps (4.9%), lanes +21.6 ps, on the views after the partition's tree | top-place-6, top-route-6 |
| Setup / hold, dce_top, func, after the tree | slack at least 0 | on the final RTL and the partition's final views: setup **−0.2 ps** (1 endpoint, a partition's staging write into a slot tag's clock gate) at SS, hold +4.8 ps at FF (top-route-9; top-route-7 before the tree mends: **−80.4 ps** on 167 and +4.1 ps); placement parasitics. top-route-6: **−25.1 ps** on 29 and +5.0 ps | top-route-9, top-route-7, top-route-6 |
| Setup / hold, dce_top, func, global route | slack at least 0 | after the hold repair on the final RTL: setup **−20.7 ps** at SS (21 endpoints, drain 1's read tag into its lookup register), hold +7.2 ps at FF (top-route-9); top-route-6: setup **−28.6 ps** at SS (16 endpoints, row valid into SRAM read addresses), hold **−4.9 ps** at FF (1); top-route-4: setup **−45.2 ps** (34), hold **−14.6 ps** (35) | top-route-9, top-route-6, top-route-4 |
| Setup / hold, dce_top, func, routed (sign-off) | slack at least 0 | setup **−10.8 ps** at SS (1 endpoint, `fab0_ready` into channel 0's `older`), +118.6 / +179.7 ps at TT / FF; hold +23.8 / +15.6 / **−4.1 ps** at SS / TT / FF (0 / 0 / 4 endpoints) | top-route-6 sign-off run (`--only`) |
| Hold, dce_top, shift | slack at least 0 | +23.8 / +7.4 / **−10.6 ps** at SS / TT / FF (4 endpoints at FF, `fab0_ready` into `fab_valid`); `scan_out` output hold passes; setup +545.3 ps at SS (top-route-4: hold −155.8 ps at FF on func-mode views) | top-route-6 sign-off run |
| Port registers from the clock's mean arrival, dce_top | 47.1 ps at every corner | **47.8 ps** at SS on 2 of 1,200 (`u_drain3.u_output/skid_live[1]`), TT and FF pass (top-route-4: 102.3 ps, 6 over) | top-route-6 sign-off run |
| Clock pin slew at TT, dce_top | 60 ps | 53.4 ps (top-route-4: 61.8 ps on 2 pins) | top-route-6 sign-off run |
| Global route overflow, dce_top | none | 0 in top-route-4 to top-route-6 and in top-route-9 on the present RTL; at the spine's turn 15 of 27,738 gcells at 90% or more (top-route-1) | top-route-4 to top-route-6, top-route-9, top-route-1 (`make top-congestion`) |
| Detailed route markers, dce_top | none | 0 after 25 iterations (3 h 37 min on 14 threads); sign-off routing passes | top-route-6 |
| DRC, dce_top | clean | **90** markers of one judged rule, V6.S.1-2-3, all on V6 cuts at the die's east edge (x 429.9 um) by the fabric ports' M4 and M6 pins, in the 572 of 2,860 windows that the check draws; 444,163 markers in 22 rules that stock blocks break too are not judged | top-route-6 drc run, on the database before the ECO |
| LVS, dce_top | clean | passes, 7 of 7 items, on the GDS merged with the partition copy of `scripts/macro_gds.py` | top-route-6 sign-off run |
| Partition outline, starting utilization | frozen 138.294 x 70.2 um (9,708.2 um2) | 138.294 x 70.2 um, 58.8% utilized | port-route-6 (`make port-check`) |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-6 |
| Channels between partitions | at most 12 um | 11.64 um | top-place-6 |
| SLVT share of cells | at most 28% | dce_port 5.32%, dce_top 10.9% | port-eco-1, top-place-6 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 55.4 and 51.9 / 190.6 and 194.4 ps | port-route-6, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: skew **110.5 ps**, insertion **295.0 ps** at SS (port-route-6; port-route-5: 87.2 / 280.0 ps); across both levels, flat on the routed top of the earlier RTL: skew **325.3 ps**, insertion **724.4 ps** at SS (top-route-6) | port-route-6 (`make check-clocks`), top-route-6 (`make flat-timing`) |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 407.1 / 11.8 ps at SS, 190.6 / 4.9 ps at FF (the four buses of one partition) | port-eco-1, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.37% (VSS, 2.6 mV) and 0.37% (VDD); top 1.20% (8.43 mV) on the worse rail | port-route-6 sign-off, top-route-6 sign-off run (`--only`) |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.3% / 99.3% at the top | commit `15d5ef0` (`make test`) |
| Mutants caught, full / control draw | 26 of 30 / 14 of 20 | partition 28 / 15, top 26 / 19 | commit `15d5ef0` (`make test`) |
| No control output unknown after reset (four-state, Icarus) | none unknown | none at either level, on the netlists | port-eco-1, `make check-four-state` |
| Cells, dce_port (estimate 24,000) | | 27,039 synthesized by the sign-off count, at EB_DEPTH 12 | port-route-6 sign-off |
| Cells, dce_top's own (estimate 15,000) | | 42,060 logic cells at the size check (ceiling 45,000), 62,081 placed cells by the sign-off count of the routed top (55,606 placed before the tree, taps left out) | top-route-6 sign-off run, top-route-6 |

The frozen outline (the specification, section 8.7): the partition is
138.294 um x 70.2 um (9,708.2 um2, its cells filling 58.8% of the core). The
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
| `make check-gray`, `check-vt`, `check-scan`, `check-four-state`, `check-clocks`, `check-view-clocks` | the project's own checks (at the top, check-gray and check-clocks need `make flat-timing` first); `check-clocks-bad` and `check-view-clocks-bad` run them on a bad input, which must fail |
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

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

**The top `dce_top` is not signed off.** Its last routed layout is
top-route-6, on the frozen RTL with the sliced output register: the flow of
commit `a2b2472`, detailed route clean after 25 iterations (3 h 37 min on
14 threads), the final stage, and the ECO of `make top-eco` (63
threshold-voltage swaps, no new wiring). Its sign-off run (`--only`, every
check but drc, gatesim, coverage, mutants, faults and rebuilt;
configuration of commit `ecbbbe0`) gives SIGNOFF FAIL with 21 checks
passing, among them routing, lvs (7 of 7), static IR drop (1.20%), power,
equivalence, rtl, sdc, constrained and exceptions, three open and one
failed:

- slack: setup −10.8 ps at the slow corner on one endpoint (`fab0_ready`
  into channel 0's `older` register), fast hold −4.1 ps on four (row-valid
  flags into SRAM read addresses) and shift-mode fast hold −10.6 ps on four
  (`fab0_ready` into `fab_valid`); every other mode and corner meets
  (top-route-4: −54.0 ps, −24.4 ps and −155.8 ps);
- clocks: 2 of 1,200 port registers 47.8 ps from the mean at the slow
  corner against 47.1 (top-route-4: 6, worst 102.3 ps); clock pin slew
  passes;
- electrical: 3 pins at 0.342 ns against the 0.32 ns slew limit at the
  slow corner, in channel 0's output skids; none over capacitance;
- crossings fails: the partition views' `scan_clk` arcs, which give the
  top its shift-mode hold, are disabled in func mode by
  `set_disable_timing`, which the crossing search does not apply, so it
  reads 3,688 partition outputs as launched by two clocks.

drc ran in full for the first time, on the final database before the ECO
(the swaps change flavours only): one judged rule fails, V6.S.1-2-3, with
90 markers in one column of V6 cuts on the die's east edge, where each
of the fabric ports' M6 pins is reached by two cuts of its own net 38 nm
apart, under the deck's 45; 444,163 markers in 22 rules that
stock blocks break too are not judged. Flat timing across both levels
(`make flat-timing`) reads setup −85.3 ps at the slow corner on the same
`fab0_ready` path (its input budget counts from a mean over the
partitions' registers too), hold −7.3 ps at the fast corner and −16.1 ps in
shift mode on paths into the partitions, and `core_clk` insertion and skew
of 724.4 and 325.3 ps against 600 and 100 (top-route-4: 792.1 and
389.8 ps). Run clock-trial-1 reads where that delay lies and builds both
trees again with SLVT clock cells, BUFx16f and larger clusters: about
140 ps less insertion, still over 600 ps, and the top's own registers
spread over 225 ps. The partition's flow now builds its tree that way
(225 to 278 ps at its tree stage, against 327 to 361), which the next
rebuild takes to routing and sign-off. Each open item stands in
`signoff/pending` with its cause.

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
top-route-5, `a2b2472` for top-route-6 (its sign-off on the configuration
of `ecbbbe0`, its flat timing with the SDC of `81a55a8`) and `ecbbbe0` to
`c0a619d` for clock-trial-1, with the runs named beside them. The partition's clock tree settings changed after its
sign-off (run clock-trial-1); its figures below are those of the earlier
settings.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained workload | at least 106.0 Gb/s | 106.14 Gb/s | port-eco-1 sign-off, bench `workload` |
| Last lane word to staging write | at most 22 cycles | 15.56 cycles | port-eco-1 sign-off, bench `latency` |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +18.3 / +86.7 / +113.1 ps (sign-off, extracted) | port-eco-1 sign-off, clean-port-2 |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +37.7 / +21.6 / +10.3 ps | port-eco-1 sign-off |
| Setup / hold, dce_port, shift | slack at least 0 | setup +565.9 ps at SS, hold +37.7 / +21.6 / +5.6 ps at SS / TT / FF | port-eco-1 sign-off, clean-port-2 |
| Slew, capacitance, fanout, dce_port | Liberty and SDC limits | pass | port-eco-1 sign-off |
| Slew, capacitance, dce_top | Liberty and SDC limits | **3** pins over the slew limit at SS (worst 0.342 ns against 0.32, channel 0's output skids), none at TT and FF, none over capacitance (top-route-4: 83 pins, worst 0.485 ns, and 1 over capacitance) | top-route-6 sign-off run (`--only`) |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | core_clk −26.2 ps (2.8%), lanes +36.9 ps, on the routed partition's views; top-route-6: core_clk −46.1 ps (4.9%), lanes +21.6 ps, on the views after the partition's tree | top-place-6, top-route-6 |
| Setup / hold, dce_top, func, after the tree | slack at least 0 | setup **−3.0 ps** at SS (5 endpoints), hold +5.0 ps at FF, placement parasitics (top-route-5: −2.9 and +5.1 ps; top-route-6: **−25.1 ps** on 29 and +5.0 ps) | top-route-4, top-route-5, top-route-6 |
| Setup / hold, dce_top, func, global route | slack at least 0 | top-route-6: setup **−28.6 ps** at SS (16 endpoints, row valid into SRAM read addresses), hold **−4.9 ps** at FF (1); top-route-4: setup **−45.2 ps** (34), hold **−14.6 ps** (35) | top-route-6, top-route-4 |
| Setup / hold, dce_top, func, routed (sign-off) | slack at least 0 | setup **−10.8 ps** at SS (1 endpoint, `fab0_ready` into channel 0's `older`), +118.6 / +179.7 ps at TT / FF; hold +23.8 / +15.6 / **−4.1 ps** at SS / TT / FF (0 / 0 / 4 endpoints) | top-route-6 sign-off run (`--only`) |
| Hold, dce_top, shift | slack at least 0 | +23.8 / +7.4 / **−10.6 ps** at SS / TT / FF (4 endpoints at FF, `fab0_ready` into `fab_valid`); `scan_out` output hold passes; setup +545.3 ps at SS (top-route-4: hold −155.8 ps at FF on func-mode views) | top-route-6 sign-off run |
| Port registers from the clock's mean arrival, dce_top | 47.1 ps at every corner | **47.8 ps** at SS on 2 of 1,200 (`u_drain3.u_output/skid_live[1]`), TT and FF pass (top-route-4: 102.3 ps, 6 over) | top-route-6 sign-off run |
| Clock pin slew at TT, dce_top | 60 ps | 53.4 ps (top-route-4: 61.8 ps on 2 pins) | top-route-6 sign-off run |
| Global route overflow, dce_top | none | 0 in top-route-4, top-route-5 and top-route-6; at the spine's turn 15 of 27,738 gcells at 90% or more (top-route-1) | top-route-4 to top-route-6, top-route-1 (`make top-congestion`) |
| Detailed route markers, dce_top | none | 0 after 25 iterations (3 h 37 min on 14 threads); sign-off routing passes | top-route-6 |
| DRC, dce_top | clean | **90** markers of one judged rule, V6.S.1-2-3, all on V6 cuts at the die's east edge (x 429.9 um) by the fabric ports' M4 and M6 pins, in the 572 of 2,860 windows that the check draws; 444,163 markers in 22 rules that stock blocks break too are not judged | top-route-6 drc run, on the database before the ECO |
| LVS, dce_top | clean | passes, 7 of 7 items, on the GDS merged with the partition copy of `scripts/macro_gds.py` | top-route-6 sign-off run |
| Starting utilization, dce_port | 58% | 58.0% | port-route-4 |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-6 |
| Channels between partitions | at most 12 um | 11.64 um | top-place-6 |
| SLVT share of cells | at most 28% | dce_port 5.32%, dce_top 10.9% | port-eco-1, top-place-6 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 57.1 and 60.3 / 227.1 and 235.7 ps | port-eco-1, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: 77.5 / **347.8 ps**, over its 250 ps share; across both levels, flat on the routed top: skew **325.3 ps**, insertion **724.4 ps** at SS (223.7 / 475.2 ps at FF; top-route-4: 389.8 / 792.1 ps); tree trials with SLVT clock cells: about 140 ps less insertion | port-route-4, top-route-6 (`make flat-timing`), clock-trial-1 |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 407.1 / 11.8 ps at SS, 190.6 / 4.9 ps at FF (the four buses of one partition) | port-eco-1, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.23% (VDD) and 0.27% (VSS); top 1.20% (8.43 mV) on the worse rail | port-eco-1 sign-off, top-route-6 sign-off run (`--only`) |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.6% / 99.6% at the top | port-eco-1 sign-off, mutants-5 (`--only coverage`) |
| Mutants caught, full / control draw | 26 of 30 / 14 of 20 | partition 28 / 15, top 26 / 19 | port-eco-1 sign-off, mutants-5 |
| No control output unknown after reset (four-state, Icarus) | none unknown | none at either level, on the netlists | port-eco-1, `make check-four-state` |
| Cells, dce_port (estimate 24,000) | | 26,365 synthesized by the sign-off count, 32,300 placed with taps and repair, at EB_DEPTH 12 | port-route-4 |
| Cells, dce_top's own (estimate 15,000) | | 42,060 logic cells at the size check (ceiling 45,000), 62,081 placed cells by the sign-off count of the routed top (55,606 placed before the tree, taps left out) | top-route-6 sign-off run, top-route-6 |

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

# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top on the L after its ECO, partitions blue, SRAMs grey, drain green, register file violet, completion red (run top-route-12)](runs/img/top-route-12.png)

## Status

**The partition is signed off; the top is not.** The figures below come
from commit `1d0aec2` (RTL; the bench's core reset sweep and the `faults`
check from commit `4d828cc`), commit `d4353a7` (the partition's layout
port-route-9 and its sign-off, which port-route-10 repeated figure for
figure with the routing repair of commit `638bdfb`) and run top-route-12
(the top on the present RTL with fixed scan chain ends, laid out with the
flow of commit `39db922` through its final stage; its ECO with the
routing repair of commit `315ae13`, its sign-off run and the flat checks
are recorded in commit `32b6b85`). Rows marked top-route-6 or top-route-11 name earlier runs.

RTL. `make test` passes at both levels: 33 of 33 bench items at the top
and 18 of 18 at the partition, 106.14 Gb/s and 15.55 cycles. The top's
`core_reset` run sweeps the core reset over every cycle of a register
write, and the planted fault `tests/faults/ahb_issue_error.patch` (the
AHB slave left in its issue state when the core reset reaches it there)
fails it, as the `faults` check requires. The
throughput goal holds for transmitters that send the flits of each chunk
back to back (Interface section 15.2); one that interleaves chunks holds
its slots longer and can fall below it (Specification section 8.1).

Partition (runs port-route-9 and port-route-10): **SIGNOFF PASS**, 27
checks, with `--record`, on the database of `make port-eco`. Laid out on the frozen
outline (138.294 x 70.2 um, 58.8% utilized), with each core clock gate
cloned as the leaf driver of up to 20 of its registers, and routed clean;
the hold ECO has nothing to mend. The ECO's V1 repair
(`flow/common/eco_vias.tcl`) moves the router's V1 cuts that stood
20.6 nm corner to corner from a clock gate clone's own V1 (rule V1.S.2,
23 nm; the technology LEF gives the router 18 nm): 5 listed over the die
by `flow/common/via_spacing.py`, 0 left. Func setup +26.7 ps at SS, hold
+8.0 ps at FF, clock pin slew 38.6 ps at TT against 60. The project's
own checks (`make checks LEVEL=dce_port`) pass: core_clk 162.6 to 227.9
ps at SS against the partition's 250 ps share, skew 65.3 ps. The routing
repair was split into a find and a route session after port-route-10
(below); the partition has not been built again with the split repair.

Top (run top-route-12). Placed on port-route-10's views after its tree;
its tree stage and global route ran on port-route-10's final views.
Global route ends without overflow, with setup −3.8 ps at SS and hold
−0.0 ps at FF after its hold repair. Detailed route ended at the router's
iteration limit with **1 short** on M6 over the SRAM of
`u_staging4.u_ram0`, where the flow of commit `a7ba74a` also left 4
shorts and a spacing marker. **The ECO does not end:** its routing repair
(`flow/common/route_repair.tcl`) finds the short and routes the nets
there again with every other net held, but the M6 tracks over that SRAM,
whose pins face away from `u_port4`, do not hold the nets that cross
there: with up to 313 nets routed again, 34 to 47 markers remained, and
the repair's check fails, as it must. That congestion has to be removed
in the floorplan or the global route; no layout has done so yet. The
sign-off run and the flat checks below ran on the ECO's swapped database,
whose final report and GDS were run by hand without the repair:
SIGNOFF FAIL, with routing and LVS open on that one short, setup
**−5.9 ps** at SS (1, a fabric ready input), hold **−28.2 ps** at FF (48,
staging registers into SRAM read addresses, whose clocks come 85 ps
after the registers'), port skew and clock pin slew over their limits,
the crossing tool row, and DRC, IR drop, power, bench, mutants, faults,
equivalence and gate-level simulation passing. Flat, core_clk
reaches **717.4 ps** of insertion and **343.2 ps** of skew across both
levels at SS; all 32 Gray buses pass (`make check-gray`), and every
SRAM's write clock leads the earliest partition register by 2.0 to
18.2 ps at SS (`make check-clocks`).

At the top, `make check-clocks-bad` fails as it must (every SRAM LATE).
`port-check` checks the frozen outline and the utilization ceiling, and
fails on a wrong outline (139.05 um) and a 55% ceiling.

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
advises. `make signoff` has not run end to end on the present flow, and
fails at the top's ECO while the short stands.
The V1 cuts of rule V1.S.2 are found by `flow/common/via_spacing.py`, a
repair aid that reads the router's cuts against the cells' own; the deck
judges them only in the windows it draws (36 of the partition's 112). The routing repair leaves to sign-off every
marker other than a short that lies within 0.1 um of an edge of the
checker's tiles, where the checker also reports false ones, so a real
spacing error there is found only by sign-off. The split repair's held
route clears the planted short of `make route-repair-bad` at the
partition, but leaves corner spacing markers against the held wires,
which its next round spreads (8, then 76 markers, 39 of them kept by the
last check, which fails); so it is not yet a repair at either level (run record top-route-12, section 10). A level
without markers, such as the partition as built, is not touched by it.

Rows on the top (dce_top) that name top-route-12 give its sign-off run on the ECO database without the routing repair; rows that name only top-route-6 give the last top routed on the RTL before the port repairs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained and uneven-pair workloads | at least 106.0 Gb/s | 106.14 Gb/s | bench `workload,uneven_pairs` (commit `1d0aec2`, `make test`) |
| Last lane word to staging write | at most 22 cycles | 15.55 cycles | bench `latency` (commit `1d0aec2`) |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +26.7 / +200.7 / +296.8 ps (sign-off, extracted; port-route-6: +15.7 / +70.2 / +102.0 ps) | port-route-9 sign-off |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +38.1 / +22.1 / +8.0 ps | port-route-9 sign-off |
| Setup / hold, dce_port, shift | slack at least 0 | setup +6,402.7 ps at SS (`scan_en`), hold +38.1 / +22.1 / +8.0 ps at SS / TT / FF | port-route-9 sign-off |
| Slew, capacitance, fanout, dce_port | Liberty and SDC limits | pass; clock pin slew at TT 38.6 ps against 60 (port-route-6: **61.7 ps** on 4 pins) | port-route-9 sign-off |
| Slew, capacitance, dce_top | Liberty and SDC limits | pass at every corner (top-route-6: **3** pins over the slew limit at SS) | top-route-12 sign-off run |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | present RTL: core_clk **−75.7 ps** (8.0%, the pick into drain 3's one-hot copy register), lanes +56.7 ps (top-route-11); before the one-hot copy register, core_clk −26.2 ps (2.8%), lanes +36.9 ps, on the routed partition's views (top-place-6); top-route-6: core_clk −46.1 ps (4.9%), lanes +21.6 ps, on the views after the partition's tree | top-route-11, top-place-6, top-route-6 |
| Setup / hold, dce_top, func, after the tree | slack at least 0 | on port-route-9's views with the one-hot copy register: setup +2.9 ps at SS, hold +4.9 ps at FF (top-route-11); on port-route-8's views: setup **−284.8 ps** (15 endpoints, drain 3's read tag into its lookup register) at SS, hold +5.0 ps at FF (top-route-10); on port-route-6's views: setup **−0.2 ps** (1 endpoint, a partition's staging write into a slot tag's clock gate) at SS, hold +4.8 ps at FF (top-route-9; top-route-7 before the tree mends: **−80.4 ps** on 167 and +4.1 ps); placement parasitics. top-route-6: **−25.1 ps** on 29 and +5.0 ps | top-route-11, top-route-10, top-route-9, top-route-7, top-route-6 |
| Setup / hold, dce_top, func, global route | slack at least 0 | after the hold repair on the present RTL and port-route-9's views: setup **−1.7 ps** at SS (3 endpoints, fabric ready inputs into the output stages' clock gates), hold +0.7 ps at FF (top-route-11); with fixed scan chain ends on port-route-10's views: setup **−3.8 ps** (7, fabric ready inputs), hold **−0.0 ps** (1) (top-route-12); before the one-hot copy register, on port-route-8's views: setup **−14.8 ps** at SS, hold **−18.2 ps** at FF (14 endpoints each, the drains' lookup registers; top-route-10); on port-route-6's views: setup **−20.7 ps** at SS (21 endpoints, drain 1's read tag into its lookup register), hold +7.2 ps at FF (top-route-9); top-route-6: setup **−28.6 ps** at SS (16 endpoints, row valid into SRAM read addresses), hold **−4.9 ps** at FF (1); top-route-4: setup **−45.2 ps** (34), hold **−14.6 ps** (35) | top-route-12, top-route-11, top-route-10, top-route-9, top-route-6, top-route-4 |
| Setup / hold, dce_top, func, routed (sign-off) | slack at least 0 | setup **−5.9 ps** at SS (1 endpoint, `fab3_ready` into channel 3's `older`), +118.7 / +188.0 ps at TT / FF; hold +24.4 / **−0.9** / **−28.2 ps** at SS / TT / FF (0 / 1 / 48 endpoints, staging row-valid flags into SRAM read addresses) | top-route-12 sign-off run |
| Hold, dce_top, shift | slack at least 0 | **−0.9 / −28.2 ps** at TT / FF (1 / 57 endpoints, the func paths into the SRAMs); output hold on `crd4_flit` **−16.1 / −19.7 / −21.0 ps** at SS / TT / FF; setup +528.7 ps at SS | top-route-12 sign-off run |
| Port registers from the clock's mean arrival, dce_top | 47.1 ps at every corner | **56.1 / 50.6 / 47.7 ps** at SS / TT / FF, over on 114 / 67 / 10 of 1,200 (channel 2's output slice 5) (top-route-6: 47.8 ps on 2) | top-route-12 sign-off run |
| Clock pin slew at TT, dce_top | 60 ps | **68.7 ps** on 7 pins (`u_regfile.gen_copy[3].u_base_low`) (top-route-6: 53.4 ps) | top-route-12 sign-off run |
| Global route overflow, dce_top | none | 0 in top-route-4 to top-route-6 and in top-route-9 to top-route-11 on the present RTL; at the spine's turn 15 of 27,738 gcells at 90% or more (top-route-1) | top-route-4 to top-route-6, top-route-9 to top-route-11, top-route-1 (`make top-congestion`) |
| Detailed route markers, dce_top | none | **1 short** on M6 over `u_staging4.u_ram0`, left by the router after 55 iterations (2 h 18 min on 14 threads) and found by sign-off routing; the routing repair did not clear it (34 to 47 markers with 313 nets routed again). Commit `a7ba74a` from a clean checkout: **4 shorts** and **1** spacing marker in the same place. top-route-6: 0 | top-route-12, commit `a7ba74a` from a clean checkout |
| DRC, dce_port | clean | passes, 0 markers of a judged rule in the 36 of 112 windows that the check draws, after the ECO's V1 repair (port-route-8 before it: **3** markers of rule V1.S.2); 16,517 markers in rules that stock blocks break too are not judged | port-route-9 sign-off |
| DRC, dce_top | clean | passes, 0 markers of a judged rule in the 572 of 2,860 windows that the check draws; 457,975 markers in 20 rules that stock blocks break too are not judged (top-route-6 before its ECO: **90** markers of V6.S.1-2-3) | top-route-12 sign-off run |
| LVS, dce_top | clean | **1 short**, that of the routing row (6 of 7 items pass), on the GDS merged with the partition copy of `scripts/macro_gds.py` | top-route-12 sign-off run |
| Partition outline, starting utilization | frozen 138.294 x 70.2 um (9,708.2 um2) | 138.294 x 70.2 um, 58.8% utilized | port-route-6 (`make port-check`) |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-6 |
| Channels between partitions | at most 12 um | 11.64 um | top-place-6 |
| SLVT share of cells | at most 28% | dce_port 7.07%, dce_top 12.0% placed | port-route-9 (`make check-vt`), top-route-11 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 47.7 and 50.2 / 192.6 and 194.3 ps | port-route-9, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: skew 65.3 ps, insertion 227.9 ps at SS (port-route-9); across both levels, flat: skew **343.2 ps**, insertion **717.4 ps** at SS, 245.3 / 472.5 ps at FF (top-route-12; top-route-6: 325.3 / 724.4 ps) | port-route-9 (`make check-clocks`), top-route-12 (`make flat-timing`, `make check-clocks LEVEL=dce_top`) |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | all 32 buses pass: 204.0 / 7.5 ps at SS at most (`make check-gray LEVEL=dce_top`, flat, top-route-12); one partition alone: 204.0 / 7.5 ps at SS, 96.5 / 5.9 ps at FF (port-route-9) | top-route-12, port-route-9 |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.50% (VSS, 3.52 mV) and 0.49% (VDD, 3.45 mV); top 1.37% (9.57 mV) on the worse rail | port-route-9 sign-off, top-route-12 sign-off run |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.3% / 99.3% at the top | port-route-9 sign-off, commit `1d0aec2` (`signoff --only ...,coverage,mutants` at the top) |
| Mutants caught, full / control draw | 26 of 30 / 14 of 20 | partition 28 / 15, top 26 / 19 | port-route-9 sign-off, commit `1d0aec2` at the top |
| No control output unknown after reset (four-state, Icarus) | none unknown | none at either level, on the netlists | port-route-9 with the top's synthesized netlist of top-route-11, `make check-four-state` |
| Cells, dce_port (estimate 24,000) | | 27,039 synthesized by the sign-off count, at EB_DEPTH 12 | port-route-9 sign-off |
| Cells, dce_top's own (estimate 15,000) | | 42,371 logic cells at the size check (ceiling 45,000), 64,366 placed cells by the sign-off count of the routed top | top-route-12 sign-off run |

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
| `make test` | lock, design, bench, coverage, mutant and fault checks at both levels (CI's test command) |
| `bash .ci/run` | the whole CI sequence |
| `make port-place`, `make top-place` | each level through detailed placement |
| `make port-final`, `make top-final` | each level through clock tree, routing and GDS |
| `make port-views` | the partition's final abstract and timing views, one corner a session, which the top's tree and later stages read: run it before them whenever the partition or `flow/dce_port/views.sdc` changes (`make views` and `make signoff` do) |
| `make port-early-views` | the partition's views after its tree, which the top's synthesis and placement read (`make top-synth` runs it); the top's tree stage fails if their LEF differs from the final one |
| `make port-eco` | the partition's fast-corner hold ECO on its routed database (threshold-voltage swaps), then the V1 repair (`flow/common/eco_vias.tcl`: router V1 cuts under 23 nm corner to corner from a cell's own V1 are blocked and their nets routed again) and the routing repair (`flow/common/route_repair.tcl`: two rounds in which the router's checker reads the database in one session and lists the nets at its markers, and a second session routes them and their neighbours again with every other net held, then a check that fails on any marker) |
| `make top-eco`, `make top-eco-check` | the top's ECO on its routed database (nets named apart from their instances, then threshold-voltage swaps for setup and for hold, then the V1 and routing repairs of `make port-eco`), and its check, which fails on any hold miss at the fast corner or setup miss at the slow corner |
| `make top-congestion` | the top's global-route congestion map after the tree, with figures at the spine's turn |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) under `build/views` |
| `make signoff` | both levels from RTL to GDS, `signoff` with `--record`, then the project's own checks |
| `make flat-timing` | flat timing of the top with its eight partitions (own script) |
| `make port-gpl`, `make early` | the partition through global placement, and `signoff --early` on both levels |
| `make port-check` | floorplan and scan targets of the placed partition |
| `make check-gray`, `check-vt`, `check-scan`, `check-four-state`, `check-clocks`, `check-view-clocks` | the project's own checks (at the top, check-gray and check-clocks need `make flat-timing` first); `check-clocks-bad` and `check-view-clocks-bad` run them on a bad input, which must fail; `route-repair-bad` runs the routing repair's check on the partition's ECO database with a planted short |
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

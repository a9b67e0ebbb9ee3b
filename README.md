# Dassie-CE

Dassie-CE is the receive half of a link-compressed bulk copy engine for a
GPU's scale-up endpoint, built in ASAP7 at 1.0625 GHz. Eight port partitions
(`dce_port`) each align and deskew two 64-bit PHY lanes, check CRC-protected
flits, unpack and decode one 32-byte block per core cycle into staging, and
return credits to the link transmitter. The top (`dce_top`) holds the eight
partitions, 32 staging SRAMs, the drain to four 256-bit fabric write channels,
per-copy completion and the AHB-Lite registers.

![dce_top on the L at global route, partitions blue, SRAMs grey, drain green, register file violet, completion red (run top-route-11)](runs/img/top-route-11.png)

## Status

**The partition is signed off; the top is not.** The figures below come
from commit `1d0aec2` (RTL; the bench's core reset sweep and the `faults`
check from commit `4d828cc`), commit `d4353a7` (the partition's layout
port-route-9 and its sign-off, which port-route-10 repeated figure for
figure with the routing repair of commit `638bdfb`), commit `69bcf81`
(run top-route-11, the top through global route), commit `39db922` (run
top-route-12, the top placed with fixed scan chain ends) and, for rows
marked so, top-route-6: the
last top that was routed, laid out with the flow of commit `a2b2472` on
the RTL of commit `f5ef0b4`, from before the port repairs, with its
records in commit `a7abf51`.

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
ps at SS against the partition's 250 ps share, skew 65.3 ps.

Top (run top-route-11). Placed on port-route-9's views after its tree;
its tree stage and global route ran on port-route-9's final views. After
the tree stage setup reads +2.9 ps and hold +4.9 ps (placement
parasitics). Global route ends without overflow; after its hold repair
setup reads **−1.7 ps** at SS (3 endpoints, fabric ready inputs into the
output stages' clock gates) and hold +0.7 ps at FF. Its detailed route
ended clean (0 markers after 61 iterations, 3 h 14 min on 14 threads), but
the route stage's report reads setup **−53.4 ps** (19) and hold
**−65.2 ps** (100) on partition pins, not yet diagnosed; the final stage,
the ECO, sign-off and the top's flat checks have not run on the present
RTL, so top-route-6 remains the last top taken through sign-off. Placed, the pick's path into the new one-hot copy register reads
−75.7 ps, over the placement target of 5% of the period.

Routing and LVS of the top are open (`signoff/pending`). The ECO
database that the flow of commit `a7ba74a` built from a clean checkout
had 4 shorts and 1 spacing marker on M6 over the SRAM of
`u_staging4.u_ram0`, which sign-off's routing and LVS checks found. The
ECO now ends with a routing repair (`flow/common/route_repair.tcl`): the
router's checker reads the written database in a session of its own, the
nets at each marker are routed again, and a last check fails on any
marker left. It fails on a planted short (`make route-repair-bad`) and
has not yet run in a top's ECO. In run top-route-12 the router itself
ended detailed route at its iteration limit with 1 short on M6 over the
same SRAM, which the flow let through, and the repair's check, run alone
on that routed database, found exactly that short. The same run found two scan chain ends
that the crossing list did not name; the stitch now ends every chain of
the top on a fixed register group, and on the placed top of run
top-route-12 the crossing check passes 12 of 13 items, the one left
being the tool row. That run's tree stage reads setup +0.6 ps and hold
+5.0 ps, and after the hold repair at global route (no overflow) setup
reads **−3.8 ps** at SS (7 endpoints, fabric ready inputs into the
output stages) and hold **−0.0 ps** at FF (1).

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
advises. `make signoff` from a clean checkout of commit `a7ba74a` failed at the
top on crossings, routing and LVS beyond the pending rows (the Status
section); it has not run end to end on the present flow.
The V1 cuts of rule V1.S.2 are found by `flow/common/via_spacing.py`, a
repair aid that reads the router's cuts against the cells' own; the deck
judges them only in the windows it draws (36 of the partition's 112). The routing repair leaves to sign-off every
marker other than a short that lies within 0.1 um of an edge of the
checker's tiles, where the checker also reports false ones, so a real
spacing error there is found only by sign-off.

Rows on the top (dce_top) that name only top-route-6 give the figures of the last routed top, on the RTL before the repairs; top-route-9 to top-route-11 are on the present RTL and reach global route.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port, sustained and uneven-pair workloads | at least 106.0 Gb/s | 106.14 Gb/s | bench `workload,uneven_pairs` (commit `1d0aec2`, `make test`) |
| Last lane word to staging write | at most 22 cycles | 15.55 cycles | bench `latency` (commit `1d0aec2`) |
| Setup, dce_port, func, SS / TT / FF | slack at least 0 | +26.7 / +200.7 / +296.8 ps (sign-off, extracted; port-route-6: +15.7 / +70.2 / +102.0 ps) | port-route-9 sign-off |
| Hold, dce_port, func, SS / TT / FF | slack at least 0 | +38.1 / +22.1 / +8.0 ps | port-route-9 sign-off |
| Setup / hold, dce_port, shift | slack at least 0 | setup +6,402.7 ps at SS (`scan_en`), hold +38.1 / +22.1 / +8.0 ps at SS / TT / FF | port-route-9 sign-off |
| Slew, capacitance, fanout, dce_port | Liberty and SDC limits | pass; clock pin slew at TT 38.6 ps against 60 (port-route-6: **61.7 ps** on 4 pins) | port-route-9 sign-off |
| Slew, capacitance, dce_top | Liberty and SDC limits | **3** pins over the slew limit at SS (worst 0.342 ns against 0.32, channel 0's output skids), none at TT and FF, none over capacitance (top-route-4: 83 pins, worst 0.485 ns, and 1 over capacitance) | top-route-6 sign-off run (`--only`) |
| Setup, dce_top, slow, placed (5% of the period: 47 ps core, 60 ps lanes) | slack at least 0 | present RTL: core_clk **−75.7 ps** (8.0%, the pick into drain 3's one-hot copy register), lanes +56.7 ps (top-route-11); before the one-hot copy register, core_clk −26.2 ps (2.8%), lanes +36.9 ps, on the routed partition's views (top-place-6); top-route-6: core_clk −46.1 ps (4.9%), lanes +21.6 ps, on the views after the partition's tree | top-route-11, top-place-6, top-route-6 |
| Setup / hold, dce_top, func, after the tree | slack at least 0 | on port-route-9's views with the one-hot copy register: setup +2.9 ps at SS, hold +4.9 ps at FF (top-route-11); on port-route-8's views: setup **−284.8 ps** (15 endpoints, drain 3's read tag into its lookup register) at SS, hold +5.0 ps at FF (top-route-10); on port-route-6's views: setup **−0.2 ps** (1 endpoint, a partition's staging write into a slot tag's clock gate) at SS, hold +4.8 ps at FF (top-route-9; top-route-7 before the tree mends: **−80.4 ps** on 167 and +4.1 ps); placement parasitics. top-route-6: **−25.1 ps** on 29 and +5.0 ps | top-route-11, top-route-10, top-route-9, top-route-7, top-route-6 |
| Setup / hold, dce_top, func, global route | slack at least 0 | after the hold repair on the present RTL and port-route-9's views: setup **−1.7 ps** at SS (3 endpoints, fabric ready inputs into the output stages' clock gates), hold +0.7 ps at FF (top-route-11); with fixed scan chain ends on port-route-10's views: setup **−3.8 ps** (7, fabric ready inputs), hold **−0.0 ps** (1) (top-route-12); before the one-hot copy register, on port-route-8's views: setup **−14.8 ps** at SS, hold **−18.2 ps** at FF (14 endpoints each, the drains' lookup registers; top-route-10); on port-route-6's views: setup **−20.7 ps** at SS (21 endpoints, drain 1's read tag into its lookup register), hold +7.2 ps at FF (top-route-9); top-route-6: setup **−28.6 ps** at SS (16 endpoints, row valid into SRAM read addresses), hold **−4.9 ps** at FF (1); top-route-4: setup **−45.2 ps** (34), hold **−14.6 ps** (35) | top-route-12, top-route-11, top-route-10, top-route-9, top-route-6, top-route-4 |
| Setup / hold, dce_top, func, routed (sign-off) | slack at least 0 | setup **−10.8 ps** at SS (1 endpoint, `fab0_ready` into channel 0's `older`), +118.6 / +179.7 ps at TT / FF; hold +23.8 / +15.6 / **−4.1 ps** at SS / TT / FF (0 / 0 / 4 endpoints) | top-route-6 sign-off run (`--only`) |
| Hold, dce_top, shift | slack at least 0 | +23.8 / +7.4 / **−10.6 ps** at SS / TT / FF (4 endpoints at FF, `fab0_ready` into `fab_valid`); `scan_out` output hold passes; setup +545.3 ps at SS (top-route-4: hold −155.8 ps at FF on func-mode views) | top-route-6 sign-off run |
| Port registers from the clock's mean arrival, dce_top | 47.1 ps at every corner | **47.8 ps** at SS on 2 of 1,200 (`u_drain3.u_output/skid_live[1]`), TT and FF pass (top-route-4: 102.3 ps, 6 over) | top-route-6 sign-off run |
| Clock pin slew at TT, dce_top | 60 ps | 53.4 ps (top-route-4: 61.8 ps on 2 pins) | top-route-6 sign-off run |
| Global route overflow, dce_top | none | 0 in top-route-4 to top-route-6 and in top-route-9 to top-route-11 on the present RTL; at the spine's turn 15 of 27,738 gcells at 90% or more (top-route-1) | top-route-4 to top-route-6, top-route-9 to top-route-11, top-route-1 (`make top-congestion`) |
| Detailed route markers, dce_top | none | 0 after 25 iterations (3 h 37 min on 14 threads); sign-off routing passes (top-route-6). The ECO database of the flow of commit `a7ba74a`, from a clean checkout: **4 shorts** and **1** spacing marker on M6 in sign-off routing | top-route-6, commit `a7ba74a` from a clean checkout |
| DRC, dce_port | clean | passes, 0 markers of a judged rule in the 36 of 112 windows that the check draws, after the ECO's V1 repair (port-route-8 before it: **3** markers of rule V1.S.2); 16,517 markers in rules that stock blocks break too are not judged | port-route-9 sign-off |
| DRC, dce_top | clean | **90** markers of one judged rule, V6.S.1-2-3, all on V6 cuts at the die's east edge (x 429.9 um) by the fabric ports' M4 and M6 pins, in the 572 of 2,860 windows that the check draws; 444,163 markers in 22 rules that stock blocks break too are not judged | top-route-6 drc run, on the database before the ECO |
| LVS, dce_top | clean | passes, 7 of 7 items, on the GDS merged with the partition copy of `scripts/macro_gds.py` (top-route-6); **3 shorts**, those of the routing row, on the ECO database of the flow of commit `a7ba74a` | top-route-6 sign-off run, commit `a7ba74a` from a clean checkout |
| Partition outline, starting utilization | frozen 138.294 x 70.2 um (9,708.2 um2) | 138.294 x 70.2 um, 58.8% utilized | port-route-6 (`make port-check`) |
| Starting utilization, dce_top over the L | 52% | 52.5% | top-place-6 |
| Channels between partitions | at most 12 um | 11.64 um | top-place-6 |
| SLVT share of cells | at most 28% | dce_port 7.07%, dce_top 12.0% placed | port-route-9 (`make check-vt`), top-route-11 |
| Lane clock skew / insertion, from the partition pin, SS | 80 / 350 ps | 47.7 and 50.2 / 192.6 and 194.3 ps | port-route-9, `make check-clocks` |
| core_clk skew / insertion | 100 / 600 ps across both levels (250 in the partition) | partition alone: skew 65.3 ps, insertion 227.9 ps at SS (port-route-9; port-route-6: **110.5 / 295.0 ps**); across both levels, flat on the routed top of the earlier RTL: skew **325.3 ps**, insertion **724.4 ps** at SS (top-route-6) | port-route-9 (`make check-clocks`), top-route-6 (`make flat-timing`) |
| Gray bus delay / spread, SS and FF | 600 / 150 ps | 204.0 / 7.5 ps at SS, 96.5 / 5.9 ps at FF (the four buses of one partition) | port-route-9, `make check-gray` |
| Static IR drop per rail | 2.5% (1.0% partition, 1.5% top) | partition 0.50% (VSS, 3.52 mV) and 0.49% (VDD, 3.45 mV); top 1.20% (8.43 mV) on the worse rail | port-route-9 sign-off, top-route-6 sign-off run (`--only`) |
| Lines / branches covered | at least 90% each | 100% / 100% at the partition, 99.3% / 99.3% at the top | port-route-9 sign-off, commit `1d0aec2` (`signoff --only ...,coverage,mutants` at the top) |
| Mutants caught, full / control draw | 26 of 30 / 14 of 20 | partition 28 / 15, top 26 / 19 | port-route-9 sign-off, commit `1d0aec2` at the top |
| No control output unknown after reset (four-state, Icarus) | none unknown | none at either level, on the netlists | port-route-9 with the top's synthesized netlist of top-route-11, `make check-four-state` |
| Cells, dce_port (estimate 24,000) | | 27,039 synthesized by the sign-off count, at EB_DEPTH 12 | port-route-9 sign-off |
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
| `make test` | lock, design, bench, coverage, mutant and fault checks at both levels (CI's test command) |
| `bash .ci/run` | the whole CI sequence |
| `make port-place`, `make top-place` | each level through detailed placement |
| `make port-final`, `make top-final` | each level through clock tree, routing and GDS |
| `make port-views` | the partition's final abstract and timing views, one corner a session, which the top's tree and later stages read: run it before them whenever the partition or `flow/dce_port/views.sdc` changes (`make views` and `make signoff` do) |
| `make port-early-views` | the partition's views after its tree, which the top's synthesis and placement read (`make top-synth` runs it); the top's tree stage fails if their LEF differs from the final one |
| `make port-eco` | the partition's fast-corner hold ECO on its routed database (threshold-voltage swaps), then the V1 repair (`flow/common/eco_vias.tcl`: router V1 cuts under 23 nm corner to corner from a cell's own V1 are blocked and their nets routed again) and the routing repair (`flow/common/route_repair.tcl`: two rounds in which the router's checker reads the database afresh and the nets at its markers are routed again, then a check that fails on any marker) |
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

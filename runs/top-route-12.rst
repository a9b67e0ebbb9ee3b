===============================================================================
top-route-12: the top with fixed scan chain ends
===============================================================================

The top was laid out again from synthesis on a new machine whose build
folder started empty, on the RTL of commit ``1d0aec2`` and the flow with
the scan chain ends fixed by the stitch (``SCAN_CHAIN_END_PREFER``):
synthesis, floorplan and placement on the partition's views after its
tree (``make top-place``, 7 threads beside the partition's run).

1 Scan chain ends and crossings
===============================

A whole sign-off run of the flow of commit ``a7ba74a`` from a clean
checkout failed the crossing check at the top on two items. The stitch by
location had ended chain 35 on the AHB slave's interrupt synchronizer and
chain 32 on a copy base register of the register file, neither of which
the static scan entry named, and the entry's name
``u_ahb_slave.request_*_held`` then matched no chain end::

    unlisted/func: u_ahb_slave.u_irq_sync.q (hclk) to scan_out[35] (scan_clk),
                   u_regfile.gen_copy[3].u_base_high.q[8] (core_clk) to scan_out[32] (scan_clk)
    static/scan_in: u_ahb_slave.request_*_held: matches no crossing that an earlier entry has not taken

Each layout had ended the chains elsewhere (top-route-9 and top-route-10
on other AHB slave registers, in the drains and in the staging units), so
the entry had followed each one. The stitch now moves the last register
of a named group to the end of each chain: a staging register for the
three ``core_clk`` chains and a held request register for the ``hclk``
chain. The stitch report of this run (``3_scan_chains.txt``)::

    chain 0 core_clk 4000 flops, 80 branch changes, ... to u_staging1.u_slots.gen_tag[2].u_tag.q[20]
    chain 1 core_clk 4000 flops, 126 branch changes, ... to u_staging2.u_slots.row_valid[52]
    chain 2 core_clk 3998 flops, 81 branch changes, ... to u_staging7.u_slots.gen_tag[0].u_tag.q[11]
    chain 3 hclk 89 flops, 0 branch changes, ... to u_ahb_slave.request_addr_held[4]

The static entry now names ``scan_in``, ``u_ahb_slave.request_*_held``
and ``u_staging*``. The crossing check, run alone on the placed database
(``--only crossings``, from a copy of ``signoff/dce_top.toml`` in the
build folder that names ``3_place.odb`` and the partition's views after
its tree), passes 12 of 13 items::

    fail static/u_port*.scan_out: u_port*.scan_out, scan_out: matches no crossing ...

The one left is the tool row of ``signoff/pending``. The check was not run
on a routed top of this flow.

2 Placement
===========

``make top-report`` on the placed database, SS::

    cells 56,181 (taps left out), SLVT 12.0%
    core_clk worst setup -75.9 ps  17 levels  u_staging6.u_slots.row_valid[74] -> u_drain3.u_read_tag.q[24]
    lanes +56.7 ps

The figures equal top-route-11's within 0.2 ps and 17 cells.

3 Tree stage
============

On the partition's final views of port-route-10 (``make -o top-place
top-cts``, 8 threads)::

    partition_clocks: pins 398.9 ps, registers 596.7 ps, partition registers off by -9.8 ps
    port_clocks: core_clk round 7: mean 604.4 ps, 1287 port registers, 0 early, 0 late, worst +27.6 ps

The flow's report of the tree stage (``4_cts.rpt``, placement
parasitics)::

    slow setup, core_clk: worst 0.6 ps, 0 failing
         0.6  12 levels  u_staging5.u_slots.row_valid[64] -> clone_1_u_drain2.u_read_tag.u_gate.u_icg/ENA
    fast hold, core_clk: worst 5.0 ps, 0 failing

(top-route-11: setup +2.9 ps, hold +4.9 ps.)

4 Global route
==============

Global route ended without overflow (1,540,695 um, 16.97% of the
resources). The hold repair after it (``5_1_grt_hold.log``)::

    hold repair: before, global-route parasitics: hold at fast -42.97 ps, setup at slow -1.62 ps
    hold repair: 1865 new or resized cells
    hold repair: after, global-route parasitics: hold at fast -0.00 ps, setup at slow -3.79 ps

The flow's report of the repaired global route (``5_1_grt.rpt``)::

    slow setup, core_clk: worst -3.8 ps, 7 failing
        -3.8   9 levels  fab2_ready -> u_drain2.u_output/older/D
    fast hold, core_clk: worst -0.0 ps, 1 failing
        -0.0   5 levels  fab0_ready -> u_drain0.u_output/fab_valid/D

(top-route-11: -1.7 ps on 3 and +0.7 ps.) The misses are again the
fabric ready inputs into the output stages, against their input budget.

5 Detailed route
================

``make -o top-place -o top-cts -o top-grt top-route`` on 14 threads
ended after 2 h 18 min (1,399,499 um, 808,325 vias) with one marker of
its own left, which the flow let through (``5_route_drc.rpt``)::

    markers by iteration: 22,896, 4,164, 2,465, 153, 53, ... 10 (16th to 28th), ... 129 (38th), ... 2, then 1 in the last 7 of 55
    violation type: Short
        srcs: net:net29062 net:net33541
        bbox = (156.6610, 350.8480) - (156.8030, 350.8800) on Layer M6

It lies over the SRAM of ``u_staging4.u_ram0`` (x 150.2 to 158.5 um, y
330.8 to 364.4 um), within 2 um of the four M6 shorts that sign-off found
on the flow of commit ``a7ba74a``. The check of the routing repair, run
alone on a copy of ``5_route.odb`` (``ROUTE_REPAIR_STEP=check``), finds
exactly it::

    route_repair_probe: Short on M6 at 156.6610 350.8480 um:  net:net29062 net:net33541
    route_repair_probe: 720 markers, 1 on signal nets away from tile edges or shorts

The router then ends at its iteration limit with a short in this spot,
and the stage did not fail; the antenna check found nothing to repair, so
no further router call followed. The flow's report of the route stage
(``5_route.rpt``, estimated parasitics) reads setup -35.9 ps at SS (10)
and hold -28.9 ps at FF (116, the worst a staging slot register into
``u_staging4.u_ram0``'s read address). 
6 ECO
=====

``make top-eco`` on the final database (``eco_fix.log``,
``eco_vias.log``, ``route_repair_1.log``)::

    eco: hold at fast -28.87 to -28.22 ps, setup at slow -35.94 to -5.25 ps, 340 swaps
    via_spacing: 179636 router V1 cuts, 42483 cells, 0 cuts under 23 nm corner to corner from a cell's V1
    route_repair_1: Short on M6 at 156.6610 350.8480 um:  net:net29062 net:net33541
    route_repair_1: routing 2 nets again
    route_repair_1: router stopped (try 1): DRT-1231
    route_repair_1: unrouting net23424 and routing again

The V1 repair found nothing to move at the top, so in the run of commit
``a7ba74a`` too the shorts can only have come from detailed route. The
swaps leave 48 hold endpoints under 0 at FF (worst -28.2 ps, SRAM read
addresses) and 1 setup endpoint at SS (-5.3 ps), on the final stage's
extraction. The repair's router stopped at DRT-1231 on a pin of a net it
had not touched, and its second call routes the whole top again from the
guides; that call was still running when this record was written, so the
repair's result, the GDS and sign-off of this run are not known.

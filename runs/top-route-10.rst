===============================================================================
top-route-10: the top on port-route-8's views, to global route
===============================================================================

The top was laid out again from synthesis on a new machine whose build
folder started empty: synthesis, floorplan and placement on the views of
port-route-8 after its tree (``make top-place``, 8 threads, about 50
min), then the tree stage and global route on port-route-8's final views
(``make -o top-place top-cts``, ``make -o top-place -o top-cts
top-grt``). It is the first run of the setup guard in the hold repair
after global route (``TOP_GRT_HOLD_SETUP_GUARD`` = 25 ps). Detailed route
was started and stopped during its first iteration, because port-route-8's V1
markers (its record, section 3) will change the partition's views and
the top's global route misses both setup and hold; no top after
top-route-6 has been routed.

.. image:: img/top-route-10.png
   :width: 300

1 Placement
===========

``make top-report`` on the placed database, views after the partition's
tree, SS::

    cells 55,915 (taps left out), flops 11,963, SLVT 11.4%
    core_clk worst setup -57.2 ps  u_drain2.u_spine_stage.out_valid -> u_drain2.u_output/skid_live[0]
    lanes +56.8 ps, hclk +465.9 ps

``make top-check``: 32 checks passed, 0 failed (keep-out of the L's
notch, cells in the core, four scan chains of 3,957, 3,957, 3,956 and 89
flops).

2 Tree stage
============

The partition's views put its registers 176.0 to 204.7 ps after its
core_clk pin, mean 188.0 ps (port-route-6: 230.9 ps), and the top's tree
balanced on that figure::

    partition_clocks: pins 398.9 ps, registers 592.3 ps, partition registers off by -5.4 ps
    sram_clocks: u_staging0.u_ram0.u_ram at 532.9 ps, target 536.9 ps, fed from sram_clock_branch_0_0_0_clk at 450.2 ps through 1 pads

The flow's report of the tree stage (placement parasitics)::

    slow setup, core_clk: worst -284.8 ps, 15 failing
        -284.8  17 levels  u_drain3.u_read_tag.q[23] -> u_drain3.u_lookup.q[30]
    fast hold, core_clk: worst +5.0 ps

The tree stage's hold repair (2,888 endpoints) put its buffers on the
lookup register's inputs, which the read tag's long paths share with the
register file's short ones; top-route-9 read -0.2 ps there.

3 Global route
==============

Global route ended without overflow (1,539,754 um, 17.0% of the
resources). The hold repair after it, with the setup guard
(``5_1_grt_hold.log``)::

    hold repair: before, global-route parasitics: hold at fast -49.74 ps, setup at slow -1.70 ps
    hold repair: after the setup repair, estimates for changed nets: hold at fast -49.74 ps, setup at slow 0.74 ps
    hold repair: 1620 new or resized cells
    hold repair: after, global-route parasitics: hold at fast -18.20 ps, setup at slow -14.79 ps

The flow's report of the repaired global route (``5_1_grt.rpt``)::

    slow setup, core_clk: worst -14.8 ps, 14 failing
        -14.8  10 levels  u_drain1.u_read_tag.q[21] -> u_drain1.u_lookup.q[40]
    fast hold, core_clk: worst -18.2 ps, 14 failing
        -18.2   3 levels  u_regfile.gen_copy[7].u_base_low.q[0] -> u_drain3.u_lookup.q[21]

4 Reading
=========

The guard kept the repair from spending setup (-14.8 ps against
top-route-9's -20.7 ps) but left 14 hold misses, all on the drains'
lookup registers, whose inputs take both the read tag's 10-level paths
and 3-level paths from the register file's copy bases. Buffers on the
register's inputs delay both, so no margin setting closes both at once;
the short paths must be delayed before they join the long ones, or the
lookup's inputs split, and that is the next step at the top. The
partition's V1 repair comes first, since it changes the views that the
top's tree reads.

==============================  ==================  ==================
Top, global route               top-route-9         top-route-10
==============================  ==================  ==================
partition views                 port-route-6        port-route-8
setup at SS after hold repair   -20.7 ps (21)       -14.8 ps (14)
hold at FF after hold repair    +7.2 ps             -18.2 ps (14)
overflow                        none                none
==============================  ==================  ==================

5 Crossings on the global route
===============================

The sign-off crossing search was run alone on the global-route database
(``--only crossings``, from a copy of ``signoff/dce_top.toml`` in the
build folder that names ``5_1_grt.odb`` as the layout). It first
stopped in Yosys: every SRAM had taken one clock pad in the tree stage,
and ``sram_clocks.tcl`` gave each pad and its output net one name
(``u_staging0.u_ram0.u_ram_clock_pad_0``). The flow now names the net
with a ``_clk`` suffix; for this run the 32 nets were renamed in a copy
of the database. The search then read 10 of 13 items::

    fail static/scan_in: u_ahb_slave.request_addr_held: matches no crossing
    fail static/u_port*.scan_out: u_port*.scan_out, scan_out: matches no crossing
    fail qualified/u_ahb_slave.request_write_held: scan_out[35] takes u_ahb_slave.request_wdata_held ...

The hclk chain, stitched by location, now ends on a request write data
register, so the static entry names the AHB slave's held request
registers by pattern (``u_ahb_slave.request_*_held``). Run again, 12 of
13 items pass; the one left is the tool row of ``signoff/pending``
(``static/u_port*.scan_out``), unchanged with signoff 1.6d.

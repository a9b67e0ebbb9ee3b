=========================================================================
top-route-11: the top with the one-hot copy select, on port-route-9's views
=========================================================================

The top was laid out again from synthesis on a new machine whose build
folder started empty, on the RTL of commit ``1d0aec2`` (the drains' copy
table lookup selected by a one-hot copy register) and the flow of commit
``f55bcf2``: synthesis, floorplan and placement on port-route-9's views
after its tree (``make top-place``, 7 threads beside the partition's run,
30 min), then the tree stage and global route on port-route-9's final
views, after its V1 repair (``make -o top-place top-cts``, ``make -o
top-place -o top-cts top-grt``, 7 threads; the hold repair after global
route on 4). Detailed route was started on 14 threads at 10:26 UTC; this
record gives the figures up to global route.

.. image:: img/top-route-11.png
   :width: 300

1 The lookup register
=====================

In top-route-10 the lookup register of each drain (``u_drainN.u_lookup``)
took both the read tag's 10-level paths (the copy ID decoded, then a
32-way AND-OR of the copy bases) and 3-level paths from the register
file's copy bases into the same AND-OR, so the hold buffers that the short
paths needed cost the long ones setup: at global route -14.8 ps of setup
and -18.2 ps of hold, 14 endpoints each. Each port's copy ID is now
decoded before the pick and held one-hot beside the read tag
(``u_read_hot``, 32 flops per channel, commit ``1d0aec2``), so the
lookup's select comes straight from a register. The top's bench passes
33 of 33 items, coverage 3 of 3 and mutants 2 of 2 (the same five
survivors as before; ``signoff run signoff/dce_top.toml --only
lock,design,bench,coverage,mutants``).

2 Placement
===========

``make top-report`` on the placed database, views after the partition's
tree, SS::

    cells 56,164 (taps left out), SLVT 12.0%
    core_clk worst setup -75.7 ps  17 levels  u_staging6.u_slots.row_valid[74] -> u_drain3.u_read_hot.q[28]
    lanes +56.7 ps, hclk +487.1 ps

The decode now lies on the pick's path into the read stage, one level
longer than the read tag's (-73.7 ps into ``u_read_tag.q[23]``): 8.0% of
the period, over the placement target of 5% (top-route-10: -57.2 ps).
``make top-check``: 32 checks passed, 0 failed.

A trial of the tree stage on the partition's early views (4 threads,
scratch latency file from its tree database) read setup +0.7 ps at SS and
hold -12.8 ps at FF on one partition reset input, so the run went on.

3 Tree stage
============

::

    view_latency: core_clk pin to 8305 registers 176.1 to 204.7 ps, mean 188.1 ps (dce_port_slow_latency.txt)
    partition_clocks: pins 398.9 ps, registers 599.7 ps, partition registers off by -12.7 ps
    sram_clocks: u_staging0.u_ram0.u_ram at 537.8 ps, target 537.0 ps, fed from sram_clock_branch_0_0_0_clk at 455.1 ps through 1 pads
    port_clocks: core_clk round 4: mean 606.3 ps, 1285 port registers, 0 early, 0 late, worst +28.9 ps

The flow's report of the tree stage (``4_cts.rpt``, placement
parasitics)::

    slow setup, core_clk: worst 2.9 ps, 0 failing
         2.9   8 levels  u_drain2.u_sram_stage.u_stall/q -> clone_1_u_drain2.u_read_tag.u_gate.u_icg/ENA
    fast hold, core_clk: worst 4.9 ps, 0 failing

(top-route-10: setup -284.8 ps, 15 failing, drain 3's read tag into its
lookup register.)

4 Global route
==============

Global route ended without overflow (1,534,287 um, 16.9% of the
resources). The hold repair after it, with the 25 ps setup guard
(``5_1_grt_hold.log``)::

    hold repair: before, global-route parasitics: hold at fast -35.27 ps, setup at slow 1.61 ps
    hold repair: 1295 new or resized cells
    hold repair: after, global-route parasitics: hold at fast 0.66 ps, setup at slow -1.65 ps

The flow's report of the repaired global route (``5_1_grt.rpt``)::

    slow setup, core_clk: worst -1.7 ps, 3 failing
        -1.7   6 levels  fab2_ready -> u_drain2.u_output/u_output.gen_slice[0].u_slice.u_gate.u_icg/ENA
        -0.3   5 levels  fab1_ready -> u_drain1.u_output/u_output.gen_slice[4].u_slice.u_gate.u_icg/ENA
         0.2  18 levels  u_staging7.u_slots.row_valid[71] -> u_drain3.u_read_hot.q[25]
    fast hold, core_clk: worst 0.7 ps, 0 failing

No lookup register is among the failing endpoints at either corner; the
three setup misses are fabric ready inputs into the output stages' clock
gates, against the input budget.

==============================  ==================  ==================
Top, global route               top-route-10        top-route-11
==============================  ==================  ==================
partition views                 port-route-8        port-route-9
setup at SS, tree stage         -284.8 ps (15)      +2.9 ps
setup at SS after hold repair   -14.8 ps (14)       -1.7 ps (3)
hold at FF after hold repair    -18.2 ps (14)       +0.7 ps
overflow                        none                none
==============================  ==================  ==================

5 Detailed route
================

``make -o top-place -o top-cts -o top-grt top-route`` on 14 threads,
started 10:26 UTC, ended clean after 61 iterations in 3 h 14 min (peak
25.8 GB)::

    markers by iteration: 15,911, 3,204, 1,889, 244, 105, ... 28 (iteration 32),
    232 (33), ... 127 (41), ... 12 (46), 7 (48 to 52), 3 (53 to 59), 0 (60)
    Total wire length = 1393557 um.  Total number of vias = 795274.

The flow's report of the routed database (``5_route.rpt``, estimated
parasitics of the route stage, before the final stage and the ECO)::

    slow setup, core_clk: worst -53.4 ps, 19 failing
        -53.4   7 levels  u_port6/stg_wr_copy[4] -> u_staging6.u_slots.gen_tag[0].u_tag.u_gate.u_icg/ENA
    fast hold, core_clk: worst -65.2 ps, 100 failing
        -65.2   1 levels  u_staging7.u_slots.slot_free[2] -> u_port7/slot_free[2]

These misses are on partition pins (staging writes into slot tag clock
gates, slot frees into the partitions), not on the lookup registers. They
were read at the end of the session and not yet diagnosed; the final
stage, the ECO, sign-off and the flat checks did not run.

=========================================================================
port-route-6: the partition on the frozen outline, with the deskew repair
=========================================================================

The partition was laid out again from synthesis (``make port-early-views``,
``make port-eco``, ``make port-views``, 8 threads, 2 h 27 min to the views)
on the RTL of commit ``4d0a057``, which holds the deskew repair below,
and signed off twice (``signoff run signoff/dce_port.toml
-j 4 --record``, output ``build/signoff/dce_port``), before and after a
hold ECO swap.

.. image:: img/port-route-6.png
   :width: 300

1 Changes
=========

- The outline is the frozen 138.294 x 70.2 um (Specification, section
  8.7). The outline hook had sized the core from the synthesized area at
  58%, and the larger repaired RTL gave 139.05 x 70.74 um in port-route-5.
  The cells now fill 58.8% of the core, and the hook stops above 61%::

      outline: cell area 5444.0 um2 (10251 flops at scan size), core 136.134 x 68.040 um, 58.8% utilized

- After the tree, a leaf whose sinks span more than 100 um is split in two
  by position. It split one leaf, the one that had failed clock pin slew in
  port-route-5::

      split_leaves: clknet_leaf_9_core_clock_regs spans 127.7 um over 25 sinks; 8 moved to clknet_leaf_9_core_clock_regs_split_buf at (119.3, 42.1)

- The deskew logic holds alignment through a read-side overrun stall.
  The ``deskew`` run had failed on stimulus seeds 2, 3, 4 and 6 with every
  link down and no deskew error: the read side's overrun dropped the link
  about six lane words before the write side could flag the overflow, and
  a transmitter that stops at the fall never brought it there. The bench
  now runs ``deskew`` on seed 2 after ``crc_abort``, which fails on the
  RTL before the change (``make test``: 33 of 33 at the top, 18 of 18 at
  the partition after it).

2 Route and ECO
===============

Global route had no overflow, and slack at global route was +9.4 ps at
SS and +14.7 ps of hold at FF. Detailed route ended clean after 8
iterations in 1 h 32 min (12,824, 2,094, 1,386, 57, 4, 4, 13 and 0
markers). The hold ECO found a shift-mode miss that it could not mend::

    eco: func, worst hold at fast 6.20 ps, worst setup at slow 15.31 ps, 0 hold endpoints under 5 ps
    eco: shift, worst hold at fast -1.04 ps, worst setup at slow 564.60 ps, 1 hold endpoints under 5 ps
    eco: shift, 0 swaps, worst hold at fast now -1.04 ps

The path runs from ``core_rst_n`` through an input buffer (RVT), a
placement buffer (SLVT) and an AND3 (RVT) into
``u_block_path.u_loop.flit_release``. Only the SLVT buffer can be slowed,
and it lies on a func setup path within 45 ps, which the shift session
never slowed. ``eco_swap.tcl`` now slows such a cell where the func setup
through it stays above the 15 ps floor. Run again on the routed database
(``make -o port-final port-eco``, on sign-off's parasitics), it made one
swap::

    eco: place2634 keeps func setup 39.30 ps less 15.37 ps
    eco: shift place2634 to BUFx2_ASAP7_75t_L for u_block_path.u_loop.flit_release$_SDFF_PN0_/D (hold -1.04 ps)
    eco: shift, 1 swaps, worst hold at fast now 2.14 ps

The views were written again from the ECO's database after that.

3 Clocks
========

The views' register arrivals (``dce_port_slow_latency.txt``)::

    core_clk 8305 195.8 230.9 273.0

``make check-clocks LEVEL=dce_port`` (with the SDC's BUFx4 driver on the
pin) fails on core_clk at SS::

    slow   core_clk    8305   184.6   295.0   110.5   100   250  OVER   u_block_path.u_stage_out.stg_wr_en
    slow   lane_a_clk   979   135.2   190.6    55.4    80   350  ok
    slow   lane_b_clk   979   142.5   194.4    51.9    80   350  ok
    fast   core_clk    8305   119.1   193.0    73.9   100   250  ok

The latest sinks are those that the split hung on a buffer driven by the
leaf net, one buffer deeper than the other leaves. The split now feeds
its buffer from the leaf's parent net, and splits leaves above 75 um,
which on this tree database gives two splits (93.0 um over 15 sinks and
88.9 um over 30). Neither change has run on a layout.

4 Sign-off
==========

The first sign-off run, on the ECO database without a swap::

    SIGNOFF FAIL dce_port (not signed off): 24 passed; failed: slack, goals, record; open: clocks
    figures: synth_cells=27039 die_area_um2=9708.2 cell_area_um2=6038.1 power_mw=13.105
    setup_slack_ns=0.015707 hold_slack_ns=-0.000176 excepted_endpoints=700

- slack: ``hold/shift/FF`` −0.18 ps on one of 30,834 endpoints, the path
  of section 2.
- goals and record failed only because their pending rows had nothing
  left to fail under: the die is the frozen 9,708.2 um2, and ``--record``
  wrote the figures to ``runs/signoff.csv``. The rows were removed.

The second run, after the swap (``--record`` again, 46 min)::

    SIGNOFF FAIL dce_port (not signed off): 25 passed; failed: slack; open: clocks
    fail pending/hold/shift/FF: nothing fails under the pending row dce_port:slack:hold/shift/FF: remove the row

Every slack item passes: func setup +15.7 / +70.2 / +102.0 ps and hold
+35.3 / +20.3 / +6.2 ps at SS / TT / FF, shift hold +35.3 / +18.8 / +3.0
ps. Slack failed only on the pending row written for the first run, which
is removed. The one item left is clocks (open): clock pin slew 61.7 ps at
TT against 60 on 4 pins (``u_block_path.u_window.next_step[31]`` the
worst), all on the 30-sink leaf
``clknet_leaf_15_u_block_path.u_window.next_clk``, whose sinks span 88.9
um. The split leaf of port-route-5 passes. With the slack row removed,
``signoff run signoff/dce_port.toml -j 4 --only slack,clocks`` (output
``build/signoff/port-slack-check``)::

    PASS  slack        39 of 39 items passed, 200 s
    OPEN  clocks       14 of 16 items passed, 413 s

==========================  ==================  ==================
Partition, sign-off         port-route-5        port-route-6
==========================  ==================  ==================
die area                    9,836.4 um2         9,708.2 um2
setup at SS                 +19.0 ps            +15.7 ps
worst hold                  +10.2 ps (func FF)  +3.0 ps (shift FF)
clock pin slew at TT        67.2 ps (4 pins)    61.7 ps (4 pins)
core_clk skew / insertion   87.2 / 280.0 ps     110.5 / 295.0 ps
synthesized cells           27,091              27,039
power                       13.187 mW           13.105 mW
==========================  ==================  ==================

5 The tree mends at the tree stage
==================================

The partition's tree stage was run again with the split fed from the
leaf's parent net at 75 um (``make port-early-views``, 8 threads). It
split two leaves::

    split_leaves: clknet_leaf_9_core_clock_regs spans 121.3 um over 25 sinks; 11 moved to clknet_leaf_9_core_clock_regs_split_buf2877 at (112.2, 40.7)
    split_leaves: clknet_leaf_15_u_block_path.u_window.next_clk spans 88.9 um over 30 sinks; 7 moved to clknet_leaf_15_u_block_path.u_window.next_clk_split_buf2878 at (120.2, 5.4)

``make check-clocks LEVEL=dce_port`` on that tree database, on placement
parasitics, reads core_clk at SS from 200.1 to 301.0 ps with a skew of
100.9 ps (the latest sink ``u_block_path.u_window.next_step[36]``), and
the lanes 49.6 and 52.9 ps. No reading of port-route-6's own tree
database on placement parasitics was taken, so the figures do not yet
show whether the mend helps; the layout was not taken further.

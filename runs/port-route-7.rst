=====================================================================
port-route-7: the partition's tree mends, stopped at global route
=====================================================================

The partition of port-route-6 was taken again through its tree stage and
global route with the flow of commit ``45b0513`` (``make port-early-views
&& make port-grt``, 8 threads): leaves split above 75 um, the new buffer
fed from the leaf's parent net. Placement is port-route-6's. It was
stopped after global route, because neither clock item that it was meant
to close reads closed there; detailed routing was not started.

1 Tree
======

::

    split_leaves: clknet_leaf_9_core_clock_regs spans 121.3 um over 25 sinks; 11 moved to clknet_leaf_9_core_clock_regs_split_buf2877 at (112.2, 40.7)
    split_leaves: clknet_leaf_15_u_block_path.u_window.next_clk spans 88.9 um over 30 sinks; 7 moved to clknet_leaf_15_u_block_path.u_window.next_clk_split_buf2878 at (120.2, 5.4)

``make check-clocks LEVEL=dce_port`` on the tree database, placement
parasitics: core_clk at SS 200.1 to 301.0 ps, skew 100.9 ps (limit 100,
insertion share 250 ps), lanes 49.6 and 52.9 ps.

2 Global route
==============

No overflow (34.4% of the M2 to M5 resources used, 252,707 um). The flow's
report on global-route parasitics, func mode::

    slow   setup  core_clk          6.2
    slow   hold   core_clk         38.3
    fast   hold   core_clk         12.8
    all    slew   clock_pins       68.5   u_block_path.u_window.next_step[31]$_DFF_P_/CLK

The worst clock pin is the one that failed sign-off in port-route-6 (65.9
ps at SS in that run's routed report, 61.7 ps at TT in sign-off). Its
leaf still drives 23 sinks over 40.3 by 24.8 um from one BUFx16f after the
split, so the split does not reach it.

3 Reading
=========

The partition's insertion is set by the tree builder's balance, not by
the split. On port-route-6's routed database (SS, extracted), the latest
core_clk sink is reached through five delay buffers of about 15 ps each
(``delaybuf_6_core_clk`` to ``delaybuf_10_core_clk``) that the builder
put ahead of the ungated register tree to match the gated branches, and
then five BUFx16f, the split's buffer the last of them. Insertion and skew within the 250 ps share
and the 100 ps limit need shallower gated branches, so that the register
tree needs fewer delay buffers, and leaves whose wire is short enough for
the 60 ps pin slew at TT; that is a new tree stage and layout of the
partition, and then of the top. port-route-6 stays the partition of
record.

=====================================================================
port-tree-1: core clock gates cloned as leaf drivers, to global route
=====================================================================

The partition's tree stage and global route ran again on port-route-6's
placement (same database hash) with a new step ahead of the tree builder
(``flow/common/clone_clock_gates.tcl``, called from
``flow/dce_port/pre_cts.tcl``): each of the 23 core clock gates is cloned
once for every compact group of its registers, the clone placed at the
group's centre and driving it directly, and the clones' nets are kept from
the builder, which then clocks the clones as macro sinks (clusters of 10
within 50 um). The aim is the partition's two open clock items of
port-route-6: core_clk insertion 295.0 ps against the 250 ps share and
skew 110.5 ps against 100 (``make check-clocks``, SS), set by the five
delay buffers that the builder put ahead of the ungated registers to
match the gated branches' depth (record port-route-7), and clock pin slew
61.7 ps at TT against 60 on one wide leaf. Trial a ran on 2 threads,
trial b on 1, beside the top's detailed route; neither was taken to
detailed route.

1 Trials
========

Trial a groups at most 30 registers within 40 um (x plus y), 313 clones of
``ICGx8DC_ASAP7_75t_SL``; trial b at most 20, 426 clones. A first tree of
trial a without a design repair before the tree left 188 endpoints
failing setup at the flow's repair after the tree, with the repair 5; both
trials below have it.

The project's clock check on the tree database (``make check-clocks
LEVEL=dce_port TREE_DB=...``, placement parasitics, SS)::

    trial a  core_clk  171.5 to 246.3 ps, skew 74.7   ok
    trial b  core_clk  176.3 to 250.7 ps, skew 74.3   OVER (insertion, by 0.7 ps)
    both     lane_a_clk 144.7 to 194.1 ps, skew 49.3; lane_b_clk 146.5 to 206.3 ps, skew 59.8

A reading of the core tree on global-route parasitics (sink arrivals
from the clock port, without the check's driver on the pin)::

    trial a  SS: 173.3 to 253.9 ps, skew 80.6; clock pin slew 75.5 ps SS, 68.4 ps TT
    trial b  SS: 180.7 to 244.5 ps, skew 63.8; clock pin slew 48.2 ps SS, 42.5 ps TT
             TT: 134.9 to 187.3 ps, skew 52.4

In trial a the worst pins hang on the flit buffer's clones of 29
registers (``u_flit_fifo.g_entry[1].u_entry_gate.gated_clk_clone14``);
with 20, every core leaf reads under 50 ps at SS. The ungated registers
still pass two delay buffers (port-route-6: five).

2 Trial b, tree stage and global route
======================================

The flow's report of the tree stage (placement parasitics) read setup
−87.0 ps at SS on 6 endpoints, with 3,160 hold buffers. Global route
ended without overflow (258,462 um; M2 55.2%, M3 51.2%, M4 37.3%, M5 6.9%
of their resources). The flow's report after its repair, on global-route
parasitics, func mode::

    slow   setup  core_clk         14.1
    slow   setup  crossings         7.3
    slow   hold   core_clk         38.9
    fast   hold   core_clk         14.8
    all    slew   clock_pins       48.2   u_flit_fifo.g_entry[4].word[362]$_DFF_P_/CLK

3 Reading
=========

Cloning the gates removes the builder's three levels below each gate and
with them most of the delay buffers, so skew falls from 110.5 to 74.3 ps
and insertion from 295.0 to about 250 ps at the tree stage, and groups
of 20 keep the leaves' slew well under 60 ps. Insertion stays at the
250 ps share (0.7 ps over in the project's check at the tree stage,
under it on global-route parasitics), so the margin is about nil; the
macro tree above the clones is where a next step would take it. The flow
now takes trial b's settings (``CLOCK_GATE_GROUP_SIZE = 20``) for the
next layout of the partition, which has not been routed, given views
or signed off; port-route-6 remains the partition of record.

.. image:: img/port-tree-1.png
   :width: 300

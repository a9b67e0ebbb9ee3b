=======================================================================
port-route-8: the partition with its core clock gates cloned as leaves
=======================================================================

The partition was laid out again from synthesis on a new machine, whose
build folder started empty (``make port-early-views``, ``make
port-final``, ``make port-eco``, ``make port-views``, 8 threads, 1 h 35
min to the views), on the RTL of commit ``4d0a057`` and the flow of
commit ``f1bb1ae``: each of the 23 core clock gates is cloned as the leaf
driver of up to 20 of its registers within 40 um (run port-tree-1, trial
b). Synthesis, floorplan and placement gave the same databases as
port-route-6 (same cell area and outline line), and the tree stage and
global route repeated port-tree-1's trial b figure for figure.

.. image:: img/port-route-8.png
   :width: 300

1 Tree, route and ECO
=====================

From the stage logs::

    outline: cell area 5445.8 um2 (10251 flops at scan size), core 136.134 x 68.040 um, 58.8% utilized
    clone_clock_gates: 23 gates of core_clk, 426 clones of ICGx8DC_ASAP7_75t_SL added
    split_leaves: clknet_leaf_9_core_clock_regs spans 121.3 um over 25 sinks; 11 moved to clknet_leaf_9_core_clock_regs_split_buf3026 at (112.2, 40.8)

Global route ended without overflow (258,462 um; M2 55.2%, M3 51.2%, M4
37.3%, M5 6.9%). Detailed route ended clean after 8 iterations in 41 min
32 s (12,473, 1,909, 1,298, 67, 5, 5, 2 and 0 markers; port-route-6
took 1 h 32 min), 192,751 um and 352,146 vias.

The flow's report of the final database (``build/dce_port/timing/
6_final.rpt``, func mode, extracted)::

    slow   setup  core_clk         31.8
    slow   setup  crossings        26.7
    slow   hold   core_clk         38.1
    fast   hold   core_clk          8.0
    fast   hold   lane_b_clk       12.0
    all    slew   clock_pins       44.3   u_flit_fifo.g_entry[1].word[223]$_DFF_P_/CLK

The hold ECO found nothing to mend in either mode::

    eco: func, worst hold at fast 7.99 ps, worst setup at slow 26.71 ps, 0 hold endpoints under 5 ps
    eco: shift, worst hold at fast 7.99 ps, worst setup at slow 564.31 ps, 0 hold endpoints under 5 ps

2 Clocks
========

``make check-clocks LEVEL=dce_port TREE_DB=.../base/6_final.odb``
(parasitics extracted from the routing, the SDC's BUFx4 driver on the
pin) passes at both corners::

    slow   core_clk     8305   162.5   227.8   65.3   100   250   ok   u_flit_fifo.g_entry[2].word[121]$_DFF_P_/CLK
    slow   lane_a_clk    979   144.8   192.7   47.9    80   350   ok
    slow   lane_b_clk    979   144.2   194.1   50.0    80   350   ok
    fast   core_clk     8305   100.0   149.7   49.7   100   250   ok

At the tree stage, on the platform's placement estimate of clock wires,
the same check read 176.3 to 250.7 ps, as in port-tree-1; routed and
extracted, the tree is 23 ps faster. The latest sink's clock path at the
tree stage (SS, clock wires estimated as M5): pin 28.6 ps, entry mux
30.1, three BUFx16f levels of 24.5, 33.7 and 39.3 ps (the last drives 10
clones), the clone 31.1 ps.

The views' register arrivals (``dce_port_slow_latency.txt``, from the
clock pin, extracted)::

    core_clk 8305 176.0 188.0 204.7
    lane_a_clk 979 159.5 170.4 179.0
    lane_b_clk 979 159.5 170.4 181.1

The core mean is 188.0 ps (port-route-6: 230.9 ps), so the top's tree,
which balances on these figures, runs again on the new views.

==========================  ==================  ==================
Partition                   port-route-6        port-route-8
==========================  ==================  ==================
core_clk at SS (check)      184.6 to 295.0 ps   162.5 to 227.8 ps
core_clk skew at SS         110.5 ps            65.3 ps
clock pin slew (flow)       61.7 ps at TT       44.3 ps
func setup at SS (ECO)      +15.31 ps           +26.71 ps
func hold at FF (ECO)       +6.20 ps            +7.99 ps
detailed route              1 h 32 min          41 min
==========================  ==================  ==================

3 Sign-off and the V1 markers
=============================

The first sign-off run on the ECO database (``signoff run
signoff/dce_port.toml -j 6 --record``, output ``build/signoff/dce_port``,
21 min), with the two clock rows of port-route-6 taken out of
``signoff/pending``::

    SIGNOFF FAIL dce_port (not signed off): 26 passed; failed: drc
    fail rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm'
         at (46.82, 38.51), (66.37, 5.03), (98.66, 65.17) in dce_port
    note: the deck ran on 36 of the die's 112 windows

Clocks passes (16 of 16 items; port-route-6: clock pin slew 61.7 ps at
TT), and so do slack, electrical, routing, lvs, equiv, rtl, gatesim and
the rest. The three markers are router V1 cuts on the CLK pins of three
clock gate clones (``ICGx8DC_ASAP7_75t_SL``): the macro tree's leaf net
reaches the pin's right-hand M1 finger through a V1 of its own, one M2
track above the cell's own V1 on the same finger, 20.6 nm apart corner
to corner against the deck's 23 nm. The technology LEF gives V1 only an
18 nm spacing, so the router reported nothing. ``flow/common/
via_spacing.py`` lists such cuts from a DEF and the cell LEFs over the
whole die: 5 of 87,988 router V1 cuts, all on clone CLK pins (the two
outside the drawn windows on ``clknet_leaf_20_core_clock`` and
``clknet_leaf_33_core_clock``); the 1,936 router cuts that stand 25.5 nm
from a register's own cut drew no marker in the windows drawn. Given an
empty file in place of the DEF, the script stops with an error and
exit code 1. Port-route-6, whose gates
had H-trees below them, had no clone.

A routing ECO (``flow/dce_port/eco_vias.tcl``) puts a V1 obstruction on
each listed cut, routes the five nets again from an incremental global
route, and lists again. Its trial on the ECO database stopped in the
router's first iteration at DRT-1231 (no access point) on a pin that it
had not touched, ``u_flit_fifo.g_entry[6].word[308]$_DFF_P_/SE``, also
with the obstructions cut down to the cut's own size. A second trial
(a scratch script, not committed) caught the error, destroyed the wire
of that pin's net as well and called the router again: the router then
routed the whole block again from the guides, with the five
obstructions, and ended clean after 8 iterations in 33 min on 8 threads
(12,491, 1,919, 1,288, 54, 5, 2 and 0 markers; 192,758 um), and
``via_spacing.py`` on its DEF lists 0 of 87,993 router V1 cuts. That
database was neither made by the flow nor signed off. The step is not
part of ``make port-eco`` yet, and the rule is open in
``signoff/pending``; the second sign-off run below reads it there.

The second run, with the rule's row in ``signoff/pending`` (``--record``
again, 22 min)::

    SIGNOFF OPEN dce_port (not signed off): 26 passed; open: drc
    setup_slack_ns=0.026712 hold_slack_ns=0.007986 power_mw=15.176 cell_area_um2=6236 wire_length_um=1.9275e+05

==========================  ==================  ==================
Partition, sign-off         port-route-6        port-route-8
==========================  ==================  ==================
verdict                     OPEN (clocks)       OPEN (drc, V1.S.2)
func setup SS / TT / FF     +15.7 / +70.2 /     +26.7 / +200.7 /
                            +102.0 ps           +296.8 ps
func hold SS / TT / FF      +35.3 / +20.3 /     +38.1 / +22.1 /
                            +6.2 ps             +8.0 ps
shift hold FF               +3.0 ps             +8.0 ps
clock pin slew at TT        61.7 ps (4 pins)    38.6 ps
core port skew at SS        −                   10.0 ps (47.1)
IR drop VDD / VSS           0.37 / 0.37%        0.49 / 0.50%
power                       13.105 mW           15.176 mW
cell area                   6,038.1 um2         6,236 um2
==========================  ==================  ==================

Power and cell area rise with the 426 clones (eight-drive clock gates)
and the macro tree above them; the IR drop's worst point sits at a
macro tree leaf buffer (``clkbuf_leaf_24_core_clock``).

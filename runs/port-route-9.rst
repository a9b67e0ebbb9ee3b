=====================================================================
port-route-9: the partition with the V1 repair in its ECO, signed off
=====================================================================

The partition was laid out again from synthesis on a new machine, whose
build folder started empty (``make port-early-views``, ``make
port-final``, ``make port-eco``, ``make port-views``, 8 threads), on the
RTL of commit ``4d0a057`` and the flow of commit ``f55bcf2``. Up to the
final stage it is port-route-8 again: the same stage figures, detailed
route clean with the same marker counts, and the flow's final report
line for line (``build/dce_port/timing/6_final.rpt``: slow setup
core_clk +31.8 ps, crossings +26.7 ps). What is new is the ECO's V1
repair (``flow/common/eco_vias.tcl``, called by ``make port-eco`` after
the hold swaps), and the database it writes is the first that sign-off
passes.

.. image:: img/port-route-9.png
   :width: 300

1 The V1 repair in make port-eco
================================

The hold ECO again found nothing to mend in either mode::

    eco: func, 0 swaps, worst hold at fast now 7.99 ps
    eco: shift, 0 swaps, worst hold at fast now 7.99 ps

The repair then listed the same five router cuts as port-route-8
(``eco_vias.log``)::

    via_spacing: 87988 router V1 cuts, 25778 cells, 5 cuts under 23 nm corner to corner from a cell's V1
    eco_vias: clknet_leaf_18_core_clock at (98.649, 65.151), 20.6 nm
    eco_vias: clknet_leaf_20_core_clock at (110.853, 63.531), 20.6 nm
    eco_vias: clknet_leaf_33_core_clock at (106.209, 3.591), 20.6 nm
    eco_vias: clknet_leaf_42_core_clock at (66.357, 5.049), 20.6 nm
    eco_vias: clknet_leaf_7_core_clock at (46.809, 38.529), 20.6 nm

Its first run stopped at once: the router's DRT-1231 reached the script
as the bare code ``DRT-1231``, without the pin, so the script could not
name the net (``no net found in the router's message: DRT-1231``). The
router's lines are now also written to a file (``utl::teeFileBegin``),
from which the pin is read (commit ``f55bcf2``). Run again::

    [ERROR DRT-1231] Pin u_flit_fifo.g_entry\[6\].word\[308\]$_DFF_P_/SE does not have access point
    eco_vias: router stopped (try 1): DRT-1231
    eco_vias: unrouting net2842 and routing again

The second call routed only where it had to: 272, 264, 264, 0, 1 and 0
markers in 6 iterations, 15 min 49 s on 8 threads, 192,777 um (192,751
before) and 352,215 vias; port-route-8's scratch retry had routed the
whole block again in 33 min. Then::

    via_spacing: 87982 router V1 cuts, 25778 cells, 0 cuts under 23 nm corner to corner from a cell's V1
    [INFO ANT-0002] Found 0 net violations.

The ECO's checks, now on the ECO database's own extracted wires::

    eco: func, worst hold at fast 7.99 ps, worst setup at slow 26.72 ps, 0 hold endpoints under 5 ps
    eco: shift, worst hold at fast 7.99 ps, worst setup at slow 564.32 ps, 0 hold endpoints under 5 ps

The views' register arrivals (``dce_port_slow_latency.txt``, extracted,
from the clock pin)::

    core_clk 8305 176.1 188.1 204.7
    lane_a_clk 979 159.5 170.5 178.9
    lane_b_clk 979 159.5 170.6 181.3

2 Sign-off
==========

``signoff run signoff/dce_port.toml -j 8 --record --out
build/signoff/dce_port`` on the ECO database, with the V1.S.2 row taken
out of ``signoff/pending`` (15 min)::

    SIGNOFF PASS dce_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 544 s
        note: the deck ran on 36 of the die's 112 windows; --seed draws others
    figures: ... cell_area_um2=6236 wire_length_um=1.9278e+05 power_mw=15.178 period_ns=0.94117
             setup_slack_ns=0.026722 hold_slack_ns=0.007986 timed_endpoints=53274

The deck ran on the same 36 windows as port-route-8's run, which held
its three V1.S.2 markers; the other 76 windows were not drawn, and
``via_spacing.py`` over the whole die lists no cut.

==========================  ==================  ==================
Partition, sign-off         port-route-8        port-route-9
==========================  ==================  ==================
verdict                     OPEN (drc V1.S.2)   PASS
func setup SS / TT / FF     +26.7 / +200.7 /    +26.7 / +200.7 /
                            +296.8 ps           +296.8 ps
func hold SS / TT / FF      +38.1 / +22.1 /     +38.1 / +22.1 /
                            +8.0 ps             +8.0 ps
clock pin slew at TT        38.6 ps             38.6 ps
core port skew at SS        10.0 ps (47.1)      10.1 ps (47.1)
IR drop VDD / VSS           0.49 / 0.50%        0.49 / 0.50%
power                       15.176 mW           15.178 mW
router V1 cuts under 23 nm  5                   0
==========================  ==================  ==================

3 The project's own checks
==========================

``make checks LEVEL=dce_port`` on the ECO database (four-state reset,
Gray buses, clocks, threshold-voltage share, scan), every part PASS::

    slow   core_clk     8305   162.6   227.9   65.3   100   250   ok
    slow   lane_a_clk    979   144.8   192.6   47.7    80   350   ok
    slow   lane_b_clk    979   144.2   194.3   50.2    80   350   ok
    slow   u_lane_a_buffer.u_wr_gray_sync   5   204.0   7.1   ok   (limit 600.0 / 150.0)
    slow   u_lane_b_buffer.u_rd_gray_sync   5   107.5   7.5   ok
    fast   u_lane_b_buffer.u_rd_gray_sync   5    55.4   5.9   ok
    dce_port  SLVT 7.07%  ok (limit 28%)

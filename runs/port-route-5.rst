=========================================================
port-route-5: the partition on the repaired RTL, routed
=========================================================

The partition was built from an empty build folder on the repaired RTL
of rtl-repairs-1 and the SLVT clock tree settings of clock-trial-1
(``make port-early-views``, ``make port-eco``, ``make port-views``, 6
threads, 2 h 55 min to the views) and signed off
(``signoff run signoff/dce_port.toml -j 4``, output
``build/signoff/dce_port``).

.. image:: img/port-route-5.png
   :width: 300

1 Route and ECO
===============

Detailed route ended clean after 7 iterations in 1 h 54 min (13,098,
1,938, 1,453, 54, 6, 6 and 0 markers). The hold ECO found nothing to do::

    eco: func, worst hold at fast 10.22 ps, worst setup at slow 19.02 ps, 0 hold endpoints under 5 ps
    eco: shift, worst hold at fast 10.22 ps, worst setup at slow 581.22 ps, 0 hold endpoints under 5 ps

2 Clocks
========

The views now carry the register arrivals beside them
(``clock_latency.tcl``)::

    clock_latency: slow core_clk 8305 202.4 238.8 255.3

``make check-clocks LEVEL=dce_port`` (with the SDC's BUFx4 driver on the
pin)::

    slow   core_clk   8305   192.8   280.0   87.2   100   250  OVER
    slow   lane_a_clk  979   145.1   185.1   40.0    80   350  ok
    fast   core_clk   8305   123.2   187.1   63.9   100   250  ok

=====================================  ==================  ==================
core_clk from the partition pin, SS    port-route-4        port-route-5
=====================================  ==================  ==================
insertion                              270.3 to 347.8 ps   192.8 to 280.0 ps
skew                                   77.5 ps             87.2 ps
=====================================  ==================  ==================

3 Sign-off
==========

::

    SIGNOFF FAIL dce_port (not signed off): 25 passed; failed: clocks, goals, record;
    not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: bench_port_gbps=106.09 bench_latency_cycles=15.56 synth_cells=27091
    die_area_um2=9836.4 cell_area_um2=6071.7 power_mw=13.187
    setup_slack_ns=0.019024 hold_slack_ns=0.010225

Slack passes at every corner in both modes (func setup +19.0 / +139.0 /
+182.2 ps and hold +36.4 / +20.4 / +10.2 ps at SS / TT / FF; shift hold
+85.3 / +66.4 / +58.7 ps). Three checks fail:

- clocks: clock pin slew 67.2 ps at TT against 60 on 4 of 10,263 pins,
  all on one leaf of the new tree (``clknet_leaf_9_core_clock_regs``, a
  BUFx16f SLVT with 25 sinks);
- goals: the die is 9,836.4 um2 against the frozen 9,708.3, because the
  outline hook derives the outline from the synthesized cell area at 58%
  and the repaired RTL is larger (139.05 x 70.74 um);
- record: synth_cells, power and the excepted endpoints differ from the
  figures recorded on the earlier RTL.

The sign-off run read the bench of commit ``86e6d01``; the bench's later
fixes (lane pacing, throughput counted at the pins) gave 106.14 Gb/s.
Each miss stands in ``signoff/pending``. The next layout must hold the
frozen outline and limit the tree's leaves.

===============================================================
clean-port-4: the partition rebuilt on a replaced machine again
===============================================================

This session began with an empty build folder on a new machine. ``make
port-eco`` and ``make port-views`` (commit ``b77ccc1``, the partition's flow
unchanged since ``399a0ef``, 6 threads) rebuilt the partition from its
committed files in 1 h 41 min to the views, detailed route included, and
the sign-off run (``signoff run signoff/dce_port.toml -j 4``, output
``build/signoff/dce_port``) followed in 22 minutes, beside the top's
placement.

The rebuild repeated clean-port-3 and the recorded runs before it.
Detailed route went through the same marker counts (12,682, 1,978, 1,377,
54, 16, 7 and 0), and the hold ECO read the same figures before and after
its swaps::

    eco: func, worst hold at fast -0.24 ps, worst setup at slow 18.26 ps, 1 hold endpoints under 5 ps
    eco: shift, worst hold at fast -1.68 ps, worst setup at slow 565.85 ps, 4 hold endpoints under 5 ps
    eco: func, worst hold at fast 10.28 ps, worst setup at slow 18.26 ps, 0 hold endpoints under 5 ps
    eco: shift, worst hold at fast 5.64 ps, worst setup at slow 565.85 ps, 0 hold endpoints under 5 ps

The sign-off run ended in **SIGNOFF PASS** with 28 checks passed and
frozen, macros, antenna, rebuilt, levels and faults with nothing to judge,
and the same main figures::

    bench_port_gbps=106.14 bench_latency_cycles=15.56 synth_cells=26365
    die_area_um2=9708.2 cell_area_um2=6173.9 power_mw=12.086
    setup_slack_ns=0.018262 hold_slack_ns=0.005637

The views of this run were written twice, the second time after the
abstract's blockages were set to the outline (commit ``fc70bf9``), which
changes only the twelve blockage rectangles of the LEF. The top of
top-route-6 is placed on the views after the partition's tree and built
from its tree on with the second set.

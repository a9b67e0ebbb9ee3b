=============================================================
clean-port-3: the partition rebuilt on a new machine
=============================================================

This session began with an empty build folder on a machine that had not
built the project before. ``make port-eco`` and ``make port-views`` (commit
``fadd123``, the partition's flow unchanged since ``399a0ef``, 6 threads)
rebuilt the partition from its committed files in 2 h 25 min, detailed
route included, and the sign-off run (``signoff run signoff/dce_port.toml
-j 4``, output ``build/signoff/dce_port``) followed in 40 minutes.

The rebuild repeated the recorded one: detailed route went through the same
marker counts (12,682, 1,978, 1,377, 54, 16, 7 and 0), and the hold ECO
read the same figures before and after its swaps (func: hold +10.28 ps at
the fast corner, setup +18.26 ps at the slow corner; shift: hold +5.64 ps)
and made the same swaps.

The sign-off run ended in **SIGNOFF PASS**: 28 checks passed, none failed,
and frozen, macros, antenna, rebuilt, levels and faults had nothing to
judge. ``record`` found its main figures within 2% of those in
``runs/signoff.csv``::

    bench_port_gbps=106.14 bench_latency_cycles=15.56 synth_cells=26365
    die_area_um2=9708.2 cell_area_um2=6173.9 power_mw=12.086
    setup_slack_ns=0.018262 hold_slack_ns=0.005637

This run is also the partition's passing run that the top's ``levels``
check looks for under ``build/signoff``.

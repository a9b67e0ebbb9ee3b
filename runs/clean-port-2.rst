=========================================================
clean-port-2: the partition's clean rebuild signed off
=========================================================

The clean checkout of clean-port-1, moved to commit ``399a0ef`` (the ECO
that extracts parasitics only in its find step), ran ``make port-eco``,
``make port-views`` and the full sign-off run on ``signoff/dce_port.toml``
(``-j 4``, output ``build/signoff/dce_port-2``). The ECO ran again from the
unchanged final database; it read the SPEF that its find step extracted
(``eco_wires_c1edb23d6a5d1d83.spef``, named by the hash of the final
database) and made the same six swaps as port-eco-1.

The sign-off run ended in **SIGNOFF PASS**: 28 checks passed, none failed,
and frozen, macros, antenna, rebuilt, levels and faults had nothing to
judge. Among the 28 are the new goal on the die area (9,708.2 um2, the
frozen outline) and record, which found the run's main figures within 2% of
those of port-eco-1 in ``runs/signoff.csv``. The run was not made with
``--record``.

=====================================  =====================================
Figure                                 clean-port-2 sign-off
=====================================  =====================================
setup, func, SS / TT / FF              +18.3 / +86.7 / +113.1 ps
hold, func, SS / TT / FF               +37.7 / +21.6 / +10.3 ps
setup, shift, SS                       +565.9 ps
hold, shift, FF                        +5.6 ps
router / deck markers                  0 / 0
IR drop                                0.27% (1.9 mV)
power                                  12.09 mW
mutants, full / control draw           93.3% / 75.0%
lines / branches covered               100% / 100%
bench, lowest port / latency           106.14 Gb/s / 15.56 cycles
=====================================  =====================================

The partition's half of ``make signoff`` therefore rebuilds from committed
files to a signed-off layout. The top's half has not run from a clean
checkout.

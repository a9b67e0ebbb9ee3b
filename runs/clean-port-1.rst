================================================================
clean-port-1: the partition rebuilt from a clean checkout
================================================================

A fresh clone of commit ``cbc22a4`` with an empty ``build/`` ran
``make port-eco``, ``make port-views`` and the sign-off command on
``signoff/dce_port.toml`` (6 threads for the flow, ``-j 4`` for the
sign-off run), beside the top's run top-route-2.

1 Flow
======

The rebuild repeated the recorded partition exactly up to its final
database: the detailed route went through the same marker counts (12,682,
1,978, 1,377, 54, 16, 7, 0) and ``6_final.odb`` has the same SHA-256 as
the one on which port-eco-1 worked. The hold ECO chose the same six
threshold-voltage swaps with the same slack figures (fast-corner hold
+10.28 ps in func mode and +5.64 ps in shift mode after it, slow-corner
setup +18.26 ps), although it read parasitics that it extracted itself
instead of those of an earlier sign-off run.

2 Sign-off
==========

The sign-off run failed where port-eco-1 had passed: routing found 294,
1,971 and 773 corner-spacing markers on M2, M3 and M4, a few end-of-line
markers and 348 minimum-area markers on M4, and lvs found 9 wires of the
database missing from the GDS. The command's own note named the cause:
``extract_parasitics`` drops the router's patches, so a database written
after it loses them. In the clean tree the ECO's fix step extracted
parasitics and then wrote its database; in the recorded run it had read
the SPEF of an earlier sign-off run and never extracted. The run was
stopped once these checks had failed.

The ECO now extracts parasitics only in its find step, which writes no
database, into a SPEF named by the wiring database's hash, and the fix and
check steps read that file (``flow/dce_port/eco.tcl``). The rebuild with
that change is clean-port-2.

=====================================================================
top-eco-1: hold ECO trial on top-route-2, stopped before the route
=====================================================================

The top's hold misses are left to an ECO on its routed database, since hold
repair at global route ran too slowly (run top-route-3). The ECO
(``flow/dce_top/eco.tcl``, ``make top-eco``) reads the final database with
the final report's SPEF for both corners and the func SDC, inserts hold
buffers with the resizer (the platform's HB delay cells allowed), legalizes
only the new and resized cells around the others, which stay locked, and
routes the touched nets again, before the variant's final report and GDS.

This trial ran the script on a copy of top-route-2's final database
(commit ``cbc22a4``, detailed route stopped after two iterations) on one
thread, and stopped it before the detailed route, so its figures after the
repair time the new nets on estimated wires.

=====================================  ==================  ==================
Figure, func mode                      before              after the repair
=====================================  ==================  ==================
hold, fast, worst                      −58.95 ps           −3.05 ps
hold endpoints under 0 ps, fast        1,167               2
setup, slow, worst                     −86.87 ps           −86.87 ps
=====================================  ==================  ==================

The resizer found 1,905 endpoints under its 5 ps margin and ended with
1,197 new or resized cells (16 of them resized) in 27 min, with its warning
that it could not repair all within the margin (``RSZ-0064``). The two
endpoints left are the read address of one SRAM (``u_staging4.u_ram3``,
``raddr_in[4]``), −3.05 ps. Legalization of the new cells, with every other
cell locked, passed, and the 2,375 nets on the changed cells were left
without wires for the router. Setup did not move.

The check step (``make top-eco-check``) was run on the same database
before the repair as its bad input, and failed as it should, on both
counts::

    eco: check: worst hold at fast -58.95 ps (1167 endpoints under 0), worst setup at slow -86.87 ps
    eco: hold misses at fast on 1167 endpoints, worst -58.95 ps
    eco: setup at slow is -86.87 ps, under the floor of 0 ps

The detailed route of the ECO was not part of this trial.

===================
Dassie-CE run table
===================

1 Runs
======

Each run that decided something is listed below, with the stage it reached
and its figures at the slow corner in func mode. Slack and TNS are in ps. Area
is the standard-cell area in um\ :sup:`2` after the scan swap, as the outline
script counts it (taps and fill left out). A dash
means that the stage did not produce the figure.

.. table::

   =================  ========  =========  ==============  ==========  =========  ===========  =====  =========  ================================
   Run                Level     Stage      core_clk WNS    TNS         Hold WNS   GR overflow  DRC    Area       Record
   =================  ========  =========  ==============  ==========  =========  ===========  =====  =========  ================================
   port-place-1       dce_port  place      −623.6          −59,623     −16.5      −            −      5,727      port-place-1.rst
   port-place-2       dce_port  place      +55.1           0           −          −            −      5,371      port-place-2.rst
   port-route-1       dce_port  grt        +9.2            0           +4.6       0            −      −          port-route-1.rst
   port-route-2       dce_port  final      +43.9           0           +3.4       0            0      5,867      port-route-2.rst
   port-route-3       dce_port  final      +43.0           0           +0.5       0            0      −          port-route-3.rst
   port-route-4       dce_port  final      +39.7           0           −0.2       0            0      −          port-route-4.rst
   port-eco-1         dce_port  eco        +18.3           0           +5.6       −            −      −          port-eco-1.rst
   top-place-1        dce_top   place      −271.3          −2,770      −          −            −      7,043      top-place-1.rst
   top-place-2        dce_top   place      −895.8          −288,819    −          −            −      7,044      top-place-2.rst
   top-place-3        dce_top   place      −435.5          −31,997     −          −            −      7,206      top-place-3.rst
   top-place-4        dce_top   place      −89.8           −2,230      −          −            −      9,118      top-place-4.rst
   top-place-5        dce_top   place      −57.8           −           −          −            −      7,767      top-place-5.rst
   top-place-6        dce_top   place      −26.2           −206        −          −            −      7,767      top-place-6.rst
   top-cts-1          dce_top   grt        −134.6          −32,105     −86.2      71,035       −      −          top-cts-1.rst
   top-cts-2          dce_top   grt        +1.1            0           −8.5       0            −      −          top-cts-2.rst
   top-route-1        dce_top   grt        −2.0            −2          −57.9      0            −      −          top-route-1.rst
   top-cts-3          dce_top   cts        +0.9            −           −          −            −      −          top-cts-3.rst
   top-cts-4          dce_top   grt        +0.2            −           −73.1      0            −      −          top-cts-4.rst
   top-route-2        dce_top   route      −86.9           −480        −58.9      0            4,571  −          top-route-2.rst
   top-grid-1         dce_top   grid       −               −           −          −            −      −          top-grid-1.rst
   top-cts-5          dce_top   cts        −214.1          −19,051     −217.5     −            −      −          top-cts-5.rst
   top-route-3        dce_top   final      −48.4           −201        −44.1      0            0      −          top-route-3.rst
   top-grt-hold-1     dce_top   grt        −18.0           −           +4.1       −            −      −          top-grt-hold-1.rst
   top-eco-1          dce_top   eco        −86.9           −           −3.1       −            −      −          top-eco-1.rst
   top-eco-2          dce_top   eco        −48.4           −           +8.0       −            5,801  −          top-eco-2.rst
   clean-port-1       dce_port  eco        +18.3           0           +5.6       0            0      −          clean-port-1.rst
   clean-port-2       dce_port  eco        +18.3           0           +5.6       0            0      −          clean-port-2.rst
   clean-port-3       dce_port  eco        +18.3           0           +5.6       0            0      −          clean-port-3.rst
   clean-port-4       dce_port  eco        +18.3           0           +5.6       0            0      −          clean-port-4.rst
   top-cts-6          dce_top   cts        −               −           −          −            −      −          top-cts-6.rst
   top-route-4        dce_top   eco        −54.0           −97         −24.4      0            0      −          top-route-4.rst
   top-views-1        dce_top   grt        −45.2           −           −14.6      0            −      −          top-views-1.rst
   top-route-5        dce_top   grt        −29.7           −           −49.4      0            −      −          top-route-5.rst
   rtl-ready-1        dce_top   place      −108.8          −           −          −            −      −          rtl-ready-1.rst
   top-route-6        dce_top   eco        −10.8           −11         −4.1       0            90     −          top-route-6.rst
   clock-trial-1      both      cts        −               −           −          −            −      −          clock-trial-1.rst
   mutants-1          dce_top   bench      −               −           −          −            −      −          mutants-1.rst
   mutants-2          dce_top   bench      −               −           −          −            −      −          mutants-2.rst
   mutants-4          dce_top   bench      −               −           −          −            −      −          mutants-2.rst
   mutants-5          dce_top   bench      −               −           −          −            −      −          mutants-2.rst
   rtl-repairs-1      both      bench      −               −           −          −            −      −          rtl-repairs-1.rst
   port-route-5       dce_port  final      +19.0           0           +10.2      0            0      6,072      port-route-5.rst
   top-cts-7          dce_top   cts        −203.3          −8,052      +4.1       −            −      −          top-cts-7.rst
   port-route-6       dce_port  eco        +15.7           0           +3.0       0            0      6,038      port-route-6.rst
   top-cts-8          dce_top   cts        −31.2           −442        +5.0       −            −      −          top-cts-8.rst
   top-route-7        dce_top   cts        −80.4           −           +4.1       −            −      −          top-route-7.rst
   port-route-7       dce_port  grt        +6.2            0           +12.8      0            −      −          port-route-7.rst
   top-route-8        dce_top   cts        −177.6          −4,312      −6.3       −            −      −          top-route-8.rst
   top-route-9        dce_top   grt        −20.7           −           +7.2       0            −      −          top-route-9.rst
   port-tree-1        dce_port  grt        +14.1           0           +14.8      0            −      −          port-tree-1.rst
   port-route-8       dce_port  eco        +26.7           0           +8.0       0            3      6,236      port-route-8.rst
   top-route-10       dce_top   grt        −14.8           −           −18.2      0            −      −          top-route-10.rst
   port-route-9       dce_port  eco        +26.7           0           +8.0       0            0      6,236      port-route-9.rst
   top-route-11       dce_top   grt        −1.7            −           +0.7       0            −      −          top-route-11.rst
   port-route-10      dce_port  eco        +26.7           0           +8.0       0            0      6,236      port-route-10.rst
   top-route-12       dce_top   eco        −5.9            −5.9        −28.2      0            1      10,363     top-route-12.rst
   =================  ========  =========  ==============  ==========  =========  ===========  =====  =========  ================================

The top-place-2 figures are those after the constraint correction described
in its record; before it the worst core_clk slack read −4,911.1 ps.
The top-place-3 core_clk WNS is the reset input of a partition judged against
the placed abstract, and the worst slack of the top's own registers is −235.4 ps.
The top-place-4 and top-place-5 figures rest on the views of the routed
partition, on which the top-place-3 database reads −235.4 ps and a TNS of
−5,371 ps.

The top-cts-2 slack figures are those after the tree, with the hold figure
at the fast corner, and its overflow that of the second global route.
The port-eco-1 figures are sign-off's, on its own parasitics: setup at SS
in func mode and the worst hold at FF over both modes. The top-route-1
figures are those after global route, with the hold figure at the fast
corner. The top-route-2 figures are those after the router's iterations 0
and 1 on OpenRCX parasitics of that unfinished route, with the hold figure
at the fast corner and its markers in the DRC column. The top-cts-5 figures are
those of its tree trial before repair, on placement parasitics, with the
hold figure over both corners. The top-route-3 figures are those of its
sign-off run on the routed top, with the hold figure at the fast corner and
the router's final marker count in the DRC column. The clean-port-1
figures are those of its ECO's own timing, equal to port-eco-1's; its
sign-off run failed (see its record). The clean-port-2 figures are those
of its sign-off run (SIGNOFF PASS), as are the clean-port-3 and
clean-port-4 figures. The top-cts-4 setup figure is that
after the tree's repair, and its hold figure that of the fast corner on
global-route parasitics before any repair there. The top-eco-1 figures
are those of its hold repair on top-route-2's database, stopped before the
route, with the new nets on estimated wires and the hold figure at the
fast corner. The top-eco-2 figures are those of its repair before routing,
with the new nets on estimated wires, and its DRC column the markers after
the first iteration of its route, which was stopped there. The
top-grt-hold-1 figures are those of its hold repair on
top-route-3's global route, read on global-route parasitics, with the hold
figure at the fast corner. The top-route-4 figures are those of the sign-off run
on its routed ECO database (``--only``, drc not run), with TNS as the sum
of its setup misses at SS, the hold figure at the fast corner and the
router's final marker count in the DRC column; at global route it read
−45.2 ps of setup and −14.6 ps of fast hold. The top-views-1 figures are
those of top-route-4's global route timed with the partition views that
carry scan_clk arcs, equal in func mode to those on the func-mode views.
The top-route-5 figures are those of the flow's report of its global
route, with the hold figure at the fast corner. The top-route-6 figures are
those of the sign-off run on its routed ECO database (``--only``), with TNS
as the sum of its setup misses at SS, the hold figure at the fast corner in
func mode, and in the DRC column the markers of the one judged rule in its
drc run on the database before the ECO (the router ended with none); at
global route it read −28.6 ps of setup and −4.9 ps of fast hold. The
rtl-ready-1 figure is that of its dropped trial, placed. clock-trial-1
built clock trees alone on both levels' placed databases, to compare cells
and settings by their core_clk insertion; it has no slack figure.

The port-route-8 figures are those of its sign-off run, with the hold
figure at the fast corner and the deck's V1.S.2 markers in the DRC column;
the top-route-10 figures are those after the hold repair at global route,
with the hold figure at the fast corner. The port-route-9 figures are those of its
sign-off run (SIGNOFF PASS), with the hold figure at the fast corner. The top-route-11 figures are those of the
flow's report after the hold repair at global route, with the hold figure
at the fast corner.
The port-route-10 figures are those of its sign-off run (SIGNOFF PASS),
with the hold figure at the fast corner. The top-route-12 figures are
those of its sign-off run on the ECO database with the routing repair left
out (it did not end), with the hold figure at the fast corner; its DRC
figure is the one M6 short that sign-off's routing check found, and its
area is the cell area as sign-off counts it.
The port-route-5 and port-route-6 figures are those of their sign-off
runs, with the hold figure at the fast corner (shift mode in port-route-6) and the cell area as sign-off counts it. The
top-cts-7, top-cts-8, top-route-7 and top-route-8 figures are those of the flow's report of their tree stages on
placement parasitics, with the hold figure at the fast corner. The
port-route-7 and port-tree-1 (trial b) figures, and those of top-route-9
after its hold repair, are those of the flow's report after global route,
on its parasitics, with the hold figure at the fast corner.

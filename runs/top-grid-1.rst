=====================================================================
top-grid-1: power grid over the SRAM columns
=====================================================================

The first sign-off run at the top (on the layout of top-route-2) found a
static drop of 3.16% on VDD and 3.05% on VSS, against the top's share of
1.5%, with the worst nodes at the staging SRAMs. The grid was rebuilt on
that routed database with pdngen for each candidate of
``flow/dce_top/pdn.tcl``, and the VDD drop was solved again by the sign-off
run's own solver script, changed only in the database that it reads (so
with its layer and via resistances, the instance powers of the bench
activity and the 20 M9 pin shapes as ideal sources). The solver's
per-segment currents showed where the drop builds up. Only VDD was solved in
the trials. These figures judge the grid and are not sign-off figures: the
next sign-off run on a rebuilt top gives those.

1 Cause
=======

The drop was confined to the long leg between x 140 and 180 um. Everywhere
else it stayed under 5 mV::

    x 140-160 um   mean 0.6887 V   worst 0.6779 V (u_staging1.u_ram2)
    x 160-180 um   mean 0.6924 V   worst 0.6817 V
    x 220-430 um   worst 0.6946 V

The two SRAM columns draw about 80 mW in a strip about 30 um wide. Their M4
supply pins met the grid only where a core M5 strap (5.4 um pitch) crossed
them, through single V4 cuts, and the current then crowded into the few
V5 via pairs, the M6 and M7 straps and the M8 straps at a 21.6 um pitch
(up to 6 to 8 mV across one segment of M5, M6, M7 or M8 in that strip).

2 Trials
========

Each trial starts from the grid of top-route-2 and adds the change named.
The worst VDD node is listed.

==  ==========================================================  ==============  =========
ID  Grid                                                        Worst drop      Worst at
==  ==========================================================  ==============  =========
−   top-route-2 grid, rebuilt (reproduces sign-off's 22.1 mV)   22.1 mV, 3.16%  SRAM
G   M8 straps 2.0 um wide instead of 1.6                        21.3 mV, 3.04%  SRAM
H   G, and each SRAM with its own M5 (1.08 um), M6 and M7       13.3 mV, 1.90%  SRAM
    (2.7 um) straps, halo 2 um above and below
I   H, and M8 at a 10.8 um pitch                                10.8 mV, 1.54%  cells
K2  I, and core M5 straps 0.216 um wide instead of 0.12         9.5 mV, 1.35%   cells
==  ==========================================================  ==============  =========

With the SRAM grid the SRAMs themselves fell to about 5 mV, and the worst
nodes moved to the cells at the row ends between the two columns, fed
through the M2 to M5 via stacks and the V5 pairs. The wider M5 straps of
K2 give those pairs more cuts. Two other trials failed: an SRAM halo of
1 um left the core's M5 straps above the top SRAM cut short of the core
edge (``PDN-0179``), and an SRAM grid widened to 4 um sideways with its own
M2 connections cut the core straps in the column west of the SRAMs and
left cells there 8.3% down.

3 Result
========

K2 went into ``flow/dce_top/pdn.tcl`` and into the rebuild of the top
(run top-route-3). It takes more of M5 (two 0.216 um straps every 5.4 um
instead of two of 0.12 um) and, over the SRAM columns, of M5 to M7. Its
drop will be read again by the sign-off command on that layout.

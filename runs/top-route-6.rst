=====================================================================
top-route-6: the top rebuilt with sliced output gates, on a new machine
=====================================================================

The top was rebuilt from synthesis on a machine whose build folder was
empty, with the partition of clean-port-4, on 8 threads. Against
top-route-5 it has:

1. the output register with a clock gate for every 38 bits (run
   rtl-ready-1);
2. synthesis and placement on the partition's views after its tree
   (``make port-early-views``), the tree and every later stage on its
   final views, with the abstract's blockages set to the outline so that
   both LEFs are equal (``top-cts`` compares them);
3. the output and spine stage moves and the reset leaves run before the
   scan stitch, so the chains follow the moved cells;
4. the shift-mode hold repair after the tree takes the partitions' scan
   outputs into the ``scan_out`` ports;
5. the hold repair after global route aims at 15 ps, against 5;
6. the late clock gates that hang on one tree buffer share one tap
   (section 2).

The picture shows the top after the tree.

.. image:: img/top-route-6.png
   :width: 300

1 Placement
===========

On the partition's views after its tree, the placed top reads −46.1 ps at
the slow corner (``make top-report``, ideal clocks, placement
parasitics), from a skid's head pointer into the output register's data
mux select (``u_drain2.u_output/older`` to ``u_output.gen_slice[3]``, 7
levels), then the drain's read tag into its lookup register (−35.0 ps)
and row-valid paths (−18.2 ps). It has 55,606 cells without taps, 188
clock gates and 11.5% SLVT. The chains were stitched on the moved cells
with 69, 125 and 103 branch changes on the three ``core_clk`` chains.

2 Tree
======

The first tree gave each late clock gate a tap of its own one level up,
as before. The output register's eight gates per channel then put 33
taps on one net of the fourth level (``clknet_4_7_0_clk``, 36 loads), its
other branch slowed, and hold repair filled ``u_drain1.u_read_tag`` to
``u_lookup`` with three HB4 cells (113, 106 and 127 ps)::

    slow setup, core_clk: worst -78.3 ps, 5000 endpoints, 31 failing
         -78.3  11 levels  u_drain1.u_read_tag.q[21] -> u_drain1.u_lookup.q[47]/D

The step now gives the late gates on one buffer one tap, which moves up
with all of them (commit ``a2b2472``). The second tree met the port
window in six rounds (worst port register +26.2 ps from the mean of
619.7 ps at the slow corner, 17 taps, 39 delay buffers); 16 of the taps
still ended on ``clknet_4_7_0_clk``, one for each leaf buffer that had
late gates. The flow's report of the tree (``4_cts.rpt``, func mode,
placement parasitics)::

    slow setup, core_clk: worst -25.1 ps, 5000 endpoints, 29 failing
         -25.1  17 levels  u_staging4.u_slots.row_valid[103] -> u_staging5.u_slots.row_valid[18]/D
    fast hold, core_clk: worst 5.0 ps, 5000 endpoints, 0 failing

The tree's setup repair had reached +0.1 ps before hold repair (1,819
endpoints, most of them scan enable pins of the output skids at up to
−134.6 ps, mended with 13 buffers on the scan enable tree).

3 Global route
==============

Global route ended without overflow after extra iterations (17 min 42 s
for the step, 1,515,848 um of wire, usage 23% on M2 and 25% on M3). The
repair after it, on the project's SDC read again on the global route's
parasitics (``5_1_grt_hold.log``)::

    hold repair: before, global-route parasitics: hold at fast -46.80 ps, setup at slow -2.83 ps
    hold repair: after the setup repair, estimates for changed nets: hold at fast -46.80 ps, setup at slow 0.80 ps
    [INFO RSZ-0046] Found 1773 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold repair: after, global-route parasitics: hold at fast -4.94 ps, setup at slow -28.56 ps

The flow's report of the repaired global route (``5_1_grt.rpt``, func
mode)::

    slow setup, core_clk: worst -28.6 ps, 5000 endpoints, 16 failing
         -28.6  13 levels  u_staging1.u_slots.row_valid[67] -> u_staging1.u_ram3.u_ram/raddr_in[1]
         -16.0   7 levels  fab0_ready -> u_drain0.u_output/older/D
    fast hold, core_clk: worst -4.9 ps, 5000 endpoints, 1 failing
          -4.9   3 levels  u_staging5.u_slots.row_valid[65] -> u_staging5.u_ram1.u_ram/raddr_in[0]

================================  ==================  ==================  ==================
Global route, func                top-route-4         top-route-5         top-route-6
================================  ==================  ==================  ==================
setup, SS                         −45.2 ps (34)       −29.7 ps (36)       −28.6 ps (16)
hold, FF                          −14.6 ps (35)       −49.4 ps (5)        −4.9 ps (1)
worst setup path                  ``fab1_ready`` to   ``fab1_ready`` to   row valid to an
                                  an output gate      ``older``           SRAM read address
                                  enable
================================  ==================  ==================  ==================

No ``fab*_ready`` path into an output clock gate enable is among the
failing ones: with the gates sliced their enables have room. The row
valid paths into the SRAM read addresses need both, setup through 13
levels and the SRAMs' 50 ps of hold, and the hold repair took their setup
from about +0.8 to −28.6 ps. The detailed route started from this
database at 23:08 on 14 threads; its figures are not part of this record.
Shift mode was not timed on this global route.

===================================================================
top-cts-7: the top on the repaired RTL, placed, and a tree trial
===================================================================

The top was synthesized and placed on the repaired RTL (run
rtl-repairs-1) from an empty build folder, on the views after the
partition's tree (``make top-place``, 8 threads, 47 minutes). While the
partition was routed (run port-route-5), its tree stage was tried on
views written again from the partition's tree database with the repaired
view script, so that the top's balance would read the partition's new
latency. The trial was not taken to global route, since the partition's
final views came too late for a route in this session.

.. image:: img/top-cts-7.png
   :width: 300

1 Placement
===========

The placed top (``make top-report``, slow corner, ideal clocks,
placement parasitics) has 55,752 cells without taps and 11.4% SLVT::

    Clock core_clk, worst setup slack -21.5 ps
         -21.5   8 levels  fab3_ready -> u_drain3.u_output/older/D
         -21.4   7 levels  u_drain2.u_output/older -> u_drain2.u_output/u_output.gen_slice[0]...q_n[6]/D
    Clock lane1_clk, worst setup slack -1.3 ps
          -1.3   1 levels  lane1_data[48] -> u_port0/lane_b_data[48]

top-route-6 read −46.1 ps on core_clk and +21.6 ps on the lanes. The
lane figure rests on the views after the partition's tree as
``write_views.tcl`` wrote them then: it estimated the placement
parasitics before it propagated the clocks, and the estimate leaves out
ideal clock nets, so those views carried a tree without wire load, 60 ps
fast on every clock arrival inside the partition. The script now
propagates first. The top's synthesis and placement were not run again
on the corrected views.

2 Tree trial
============

``make -o top-place top-cts`` with ``TOP_BACKEND_VIEWS`` set to the
corrected views after the partition's tree (mean core_clk arrival at its
registers 255.7 ps after the pin, 216.9 to 289.6 ps, at the slow corner
on placement parasitics)::

    view_latency: core_clk pin to 8305 registers 216.9 to 289.6 ps, mean 255.7 ps
    partition_clocks: pins 373.7 ps, registers 585.3 ps, partition registers off by 44.0 ps
    partition_clocks: pins 370.2 ps, registers 617.9 ps, partition registers off by 8.0 ps
    port_clocks: core_clk round 4: mean 573.7 ps, 1285 port registers, 0 early, 0 late, worst +29.7 ps

The branch and the top's tree met after one buffer ahead of the top's
tree (top-route-6: three, 80 ps), and the port clock step met its window
in four rounds with 19 tap moves and 29 delay buffers. The SRAM clocks
missed their target: they were to arrive 50 ps ahead of the partitions'
registers, at 575.9 ps, and came at 536.1 to 650.1 ps. The SRAM clock
step takes its feeds from the nets of the top's tree near each SRAM, and
after the buffer ahead of that tree none of them is early enough for the
SRAMs nearest the stack. The read address paths from the staging row
flags then needed hold delay at the SRAMs' 50 ps hold, and the repair
that followed traded setup for it (flow report of the tree stage,
``4_cts.rpt``, func mode, placement parasitics)::

    [INFO RSZ-0046] Found 1750 endpoints with hold violations.
         1650 |       9 |      32 |            0 |    +0.1% | -57.151 | -573.127 | u_staging4.u_ram1.u_ram/raddr_in[6]
        final |       9 |      15 |            0 |    +0.1% |  -3.191 |  -6.077 | u_staging4.u_ram1.u_ram/raddr_in[4]
    slow setup, core_clk: worst -203.3 ps, 5000 endpoints, 272 failing
        -203.3  17 levels  u_staging4.u_slots.row_valid[7] -> u_staging4.u_ram0.u_ram/raddr_in[4]
         -90.4  14 levels  u_staging0.u_slots.row_valid[71] -> u_staging0.u_slots.row_valid[101]/D
    fast hold, core_clk: worst 4.1 ps, 5000 endpoints, 0 failing

==================================  ==================  ==================
Tree stage, SS                      top-route-6         top-cts-7 (trial)
==================================  ==================  ==================
partition latency used              310 ps (constant)   255.7 ps (views)
partition clock pins                370.4 ps            370.2 ps
top's registers after the balance   667.9 ps            617.9 ps
SRAM clocks                         not recorded        536.1 to 650.1 ps
                                                        (target 575.9)
setup after repair                  −25.1 ps (29)       −203.3 ps (272)
==================================  ==================  ==================

3 What follows
==============

- The SRAM clock step must be able to reach its target: feeds from the
  partition branch, which runs beside the SRAM columns and reaches the
  partition pins at about 370 ps, with delay buffers up to the target,
  or from the nets ahead of the buffers that the balance puts ahead of
  the top's tree. The clock tree check (``make check-clocks`` at the
  top) now fails where an SRAM is clocked after the partition register
  that writes it.
- Synthesis and placement of the top again on the corrected views, then
  the tree on the final views of port-route-5 (mean register arrival
  238.8 ps after the pin).

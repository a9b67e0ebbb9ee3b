==============================================================
top-route-7: the top's tree on the partition's final views
==============================================================

The top's tree stage ran on the final views of port-route-6, written
before its hold ECO swap (``make -o top-place top-cts``, 8 threads, about 1 h 45
min), from the placement of top-cts-8. It was not taken to global route.

1 Tree
======

::

    view_latency: core_clk pin to 8305 registers 195.8 to 273.0 ps, mean 230.9 ps (dce_port_slow_latency.txt)
    partition_clocks: pins 374.1 ps, registers 590.6 ps, partition registers off by 14.4 ps
    sram_clocks: pass 5, 3 SRAMs fed, 68 pad buffers so far
    sram_clocks: 2 SRAMs later than 565.046789375 ps
    port_clocks: core_clk round 2: mean 547.3 ps, 1286 port registers, 0 early, 0 late, worst +25.5 ps

The branch needed no pad (the partitions' registers 14.4 ps after the
top's, inside the 15 ps that the balance accepts). The SRAMs came at
546.7 to 578.9 ps for 555.0, two of them past the tolerance after six
passes, through up to six pads (68 pads in all, 27 in top-cts-8).

2 Repair after the tree
=======================

The flow's report of the tree stage (func mode, placement parasitics)::

    setup repair, final: -24.9 ps (crd0_slot[0])
    [INFO RSZ-0046] Found 2554 endpoints with hold violations.
    hold repair, final: 1,365 buffers, u_staging1.u_ram0.u_ram/wdata_in[3]
    slow setup, core_clk: worst -80.4 ps, 5000 endpoints, 167 failing
         -80.4  15 levels  u_staging0.u_slots.row_valid[45] -> u_staging0.u_slots.row_valid[65]/D
    fast hold, core_clk: worst 4.1 ps

==================================  ==================  ==================
Tree stage, SS                      top-cts-8 (trial)   top-route-7
==================================  ==================  ==================
partition views                     after the tree      final
hold endpoints before repair        1,399               2,554
hold buffers, func                  756                 1,365
setup after the hold repair         −31.2 ps (30)       −80.4 ps (167)
==================================  ==================  ==================

The hold repair on the final views started from twice the misses of the
trial, among them the SRAM write data, and its buffers cost 50 ps of
setup on the row-valid logic of staging unit 0. The cause has not been
found. Two inputs differ from the trial: the final views' mean register
arrival is 7.9 ps earlier (230.9 against 238.8 ps), and their registers
spread from 195.8 to 273.0 ps, against 202.4 to 255.3 in the arrival file
that the trial used. The next step is to read the hold paths
into the SRAM inputs and the row-valid paths before the repair, and the
lead of each SRAM over the write registers on this database.

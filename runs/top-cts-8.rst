===================================================================
top-cts-8: the SRAM clock step padded to its target, a tree trial
===================================================================

The top of commit ``3858395`` was synthesized and placed on the views after
the partition's tree (``make top-place``, 8 threads), and its tree stage
was run as a trial (``make -o top-place top-cts``, 4 threads) on the views
after the tree of the partition of port-route-6 with the deskew repair,
with the register arrival file of port-route-5 beside them (mean 238.8 ps
after the pin), since the views after the tree carry none. The placement
was made from the views of the partition before the deskew repair. Their
LEF is the same, and one AND term of the deskew logic is all that differs.

.. image:: img/top-cts-8.png
   :width: 300

1 SRAM clocks
=============

In top-cts-7 the SRAM clock step took the net of the top's tree whose
arrival plus its buffer's delay came nearest the target. After the
balance had put a buffer ahead of that tree, no net near the stack was
early enough, and the SRAMs came at 536.1 to 650.1 ps for 575.9. Each
SRAM is now fed from the latest net, of the top's tree or of the
partition branch, that is not late for the delay its own buffer showed,
and BUFx2 pads go ahead of its buffer up to the target less 10 ps. A
late SRAM drops its pads and is fed again, earlier, in the next pass::

    sram_clocks: pass 0, 32 SRAMs fed, 13 pad buffers so far
    sram_clocks: pass 3, 2 SRAMs fed, 27 pad buffers so far
    sram_clocks: u_staging2.u_ram0.u_ram at 561.3 ps, target 559.7 ps, fed from partition_clock_0_1_clk at 353.1 ps through 6 pads
    sram_clocks: 0 SRAMs later than 569.692833625 ps

The 32 SRAMs came at 550.1 to 568.8 ps, 17 of them without a pad, 13
through one, and one each through two and six. A first version without
the late pass (the same placement as top-cts-7 and port-route-5's views)
left 12 SRAMs up to 55 ps late. It fed them on the delay measured with
another net, and the long wire to a distant feed added to it.

2 Repair after the tree
=======================

The flow's report of the tree stage (func mode, placement parasitics)::

    slow setup, core_clk: worst -31.2 ps, 5000 endpoints, 30 failing
         -31.2  14 levels  u_staging0.u_slots.row_valid[74] -> u_staging0.u_slots.row_valid[11]/D
         -28.4   3 levels  u_port0/crd_slot[0] -> crd0_slot[0]
    fast hold, core_clk: worst 5.0 ps

==================================  ==================  ==================
Tree stage, SS                      top-cts-7           top-cts-8
==================================  ==================  ==================
SRAM clocks                         536.1 to 650.1 ps   550.1 to 568.8 ps
                                    (target 575.9)      (target 559.7)
setup after repair                  −203.3 ps (272)     −31.2 ps (30)
hold at FF after repair             +4.1 ps             +5.0 ps
hold buffers (func, shift)          not recorded        756, 270
==================================  ==================  ==================

The read address paths no longer bind. The worst paths are the slot
row-valid logic of staging unit 0 and the credit output of port 0, as
in top-route-6 after its tree (−25.1 ps). The report's clock pin slew of
181.1 ps at ``u_port6/scan_clk``, the scan clock into the partitions on
placement parasitics, was not followed up in this trial; top-route-6's
sign-off run read 53.4 ps at TT on every clock pin. This trial was not taken to
global route: the tree stage runs again on the partition's final views.

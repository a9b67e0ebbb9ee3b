.. -----------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of dce_top
.. -----------------------------------------------------------------------------

=================================================
Dassie-CE Receive Copy Engine: Integration Notes
=================================================

1 Block
=======

``dce_top`` is the receive half of the link-compressed copy engine in the
scale-up endpoint of the GPU, which carries two instances. It has eight link
ports of two lanes each, a staging buffer of 32 SRAMs and four 256-bit write
channels into the memory fabric. The block
is delivered hard, in ASAP7, with the port partition ``dce_port`` hardened once
and placed eight times inside it. Its pins, formats and registers are specified
in the Dassie-CE Interface, and its floorplan and clocking in the Dassie-CE
Specification.

2 Views
=======

The Makefile builds the hand-off views below from a clean checkout. Every
figure in them comes from the runs and is not repeated here.

==============  ==========================================================
View            Content
==============  ==========================================================
GDS             layout of ``dce_top`` with the eight partitions merged
LEF             abstract with the L outline, pins and routing blockages
Liberty         timing models of ``dce_top`` at the SS and FF corners
netlist         Verilog netlist of ``dce_top`` and of ``dce_port``
SPEF            extracted parasitics at each corner
SDC             constraints of the ``func`` and ``shift`` modes
==============  ==========================================================

Each Liberty view is written in a session with one corner loaded. The
LEF's routing blockages cover the whole outline on every layer they name. The timing of
the SRAMs rests on a typical-only view derated by 10%, so every SS and FF
figure that depends on them is an estimate. The partition's views carry arcs
from its ``scan_clk`` pin beside those from ``core_clk`` and the lane clock
pins, since its clock muxes lie inside it: the top's ``func`` constraints
disable the ``scan_clk`` arcs and its ``shift`` constraints the others.

3 Clocks and resets
===================

The clocks to supply are listed below. They are asynchronous to each other and
need no phase relation.

================  ============  ===========  ================================================
Clock             Frequency     Tolerance    Notes
================  ============  ===========  ================================================
``core_clk``      1.0625 GHz                 enters at the inner corner of the L
``lane<n>_clk``   830.08 MHz    ±300 ppm     recovered by the PHY, one per lane
``hclk``          625 MHz                    fabric clock of the AHB-Lite bus
``scan_clk``      100 MHz                    only with ``scan_mode`` = 1
================  ============  ===========  ================================================

The resets are active low and may be asserted asynchronously. Their minimum
lengths are listed below, counted in cycles of the running clock of the domain.

===================  ============================  ===========
Reset                Minimum low time              Time
===================  ============================  ===========
``core_rst_n``       16 ``core_clk`` cycles        15.1 ns
``lane<n>_rst_n``    16 cycles of its lane clock   19.3 ns
``hresetn``          16 ``hclk`` cycles            25.6 ns
===================  ============================  ===========

Three rules apply at the chip level.

1. The PHY must hold a lane reset while its recovered clock is stopped or
   unlocked, and for 16 cycles after the clock runs again.
2. The link transmitter's flit and slot credit state must be reset together
   with ``core_rst_n``, because a core reset frees every slot without a credit
   pulse.
3. In functional operation ``scan_mode`` and ``scan_en`` are tied to 0.

4 Pins and power
================

The pin sides follow the data flow, as listed below.

=============================================  =================================================
Pins                                           Side
=============================================  =================================================
``lane<n>_*``                                  west edge of the long leg, in PHY lane order
                                               from the south
``crd<p>_*`` of ports 3 to 7                   inner edge of the notch, beside each port
``crd<p>_*`` of ports 0 to 2                   north edge of the short leg, next to the inner
                                               corner
``fab<c>_*``, AHB-Lite, ``hclk``, test pins,   east end of the short leg
``core_rst_n``, ``hresetn``
``core_clk``                                   inner corner of the L
=============================================  =================================================

The link transmitter is expected in the notch, facing the credit pins. The
outline, its area and the pin positions are fixed at RTL freeze and given by
the LEF.

The block has one supply, VDD and VSS, which joins the chip grid on its M8 and
M9 mesh. The static IR drop is signed off at 2.5% per rail inside the block
(1.0% in the partitions and 1.5% at the top), counting 2.5 mW for each SRAM,
with the supply taken at the mesh. The drop of the chip grid up to the mesh
comes on top of that.

5 Interface timing
==================

The boundary timing is listed below, relative to the clock of each interface.

==============================  ===============================  ==========================
Pins                            Budget                           Reference
==============================  ===============================  ==========================
``lane<n>_valid``, ``_ctrl``,   input 540 ps, minimum 0          lane clock pin
``_data``
``crd<p>_flit``, ``_slot``,     output 520 ps                    ``core_clk``
``_link_up``
``fab<c>_valid``, ``_addr``,    output 375 ps                    ``core_clk``
``_data``
``fab<c>_ready``                input 470 ps                     ``core_clk``
AHB-Lite inputs and outputs     640 ps                           ``hclk``
==============================  ===============================  ==========================

The budget of ``crd<p>_link_up`` is the team's and matches the other credit
pins. The only timing exceptions inside the block are the bounded crossings of
the Dassie-CE Specification, section 5.3.

6 Software
==========

After the resets, every port is enabled and brings its link up at the first
aligned marker pair. A copy is run as follows.

1. Write COPY_BASE_LO and COPY_BASE_HI of a free copy ID, then COPY_LEN in
   chunks, which also clears the count, done and aborted bits.
2. Set the copy's bit in IRQ_ENABLE if an interrupt is wanted.
3. Let the transmitter send the chunks of the copy on any ports.
4. On ``irq`` or by polling COPY_STATUS, find the copy done, then clear its bit
   in IRQ_STATUS and read IRQ_STATUS back.

A copy that is not done in time, or a rising error count in PORT_STATUS, is
recovered by stopping the sender, waiting for every flit credit or a link loss
on every port, aborting the copy, releasing the slots that the transmitter still
holds for it and sending it again. The steps are given in the Dassie-CE
Interface, section 12.3. Every register access takes wait states while it
crosses into the core domain, and ends within 16 ``hclk`` cycles.

7 Open items
============

The following items are open at the time of writing.

- The partition is routed to GDS and signed off: after its hold ECO (run
  port-eco-1) its full sign-off run gives SIGNOFF PASS. Its core clock
  insertion (348 ps) is over its 250 ps share of the 600 ps from the top
  pin, which the project's own clock check reports.
- The top is routed to GDS (run top-route-6) and its sign-off run, with
  every check but drc, gatesim and the function checks, passes 21 checks,
  lvs, routing and IR drop among them. Open there: setup by 10.8 ps at the
  slow corner on one ``fab0_ready`` path, fast-corner hold by up to
  4.1 ps in func mode and 10.6 ps in shift mode on eight endpoints, two
  port registers 0.7 ps outside the 47.1 ps window around the mean clock
  arrival, and three pins over the slew limit in channel 0's output stage.
  The crossing check fails on the partition views' ``scan_clk`` arcs,
  which it reads as a second launching clock in func mode. drc finds one
  judged rule broken, V6 spacing at the fabric ports' pins on the east
  edge. The insertion of ``core_clk`` across both levels (724 ps) and its
  skew (325 ps) miss the 600 ps and 100 ps targets. The README's table
  gives every figure with the run that gave it.
- A ZRUN of 32 blocks stalls its transmitter for about 3 core cycles even with
  11 flit credits (Dassie-CE Specification, section 8.3).
- The SRAM input hold under skew (finding S4 of the Dassie-CE Design Review)
  is met by clocking each SRAM 50 ps ahead of the partitions' registers at
  the slow corner (Dassie-CE Specification, section 5.2). The lead of 20 ps
  used up to run top-route-1 missed it by up to 36 ps at the fast corner on
  global-route parasitics; the 50 ps lead has been tried only through the
  tree (run top-cts-3).
- The block is not signed off until one full run gives SIGNOFF PASS at both
  levels.

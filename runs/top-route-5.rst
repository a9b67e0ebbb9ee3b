==========================================================================
top-route-5: the top rebuilt on partition views with scan_clk arcs
==========================================================================

The top rebuilt from synthesis, on 8 threads, with four changes over
top-route-4 (commits ``e74d8dc`` to the one that records this run):

1. the partition's views carry arcs from its ``scan_clk`` pin as well
   (trial top-views-1); ``func.sdc`` disables them, ``shift.sdc`` defines
   ``scan_clk`` at its own port only, and the top's shift-mode hold repair
   after the tree takes the AHB inputs;
2. each fabric channel's ``valid`` and ``ready`` pins stand in the middle
   of its address and data pins, next to its output stage's control
   registers and clock gate;
3. the repair after global route reads the project's SDC again on the
   global route's parasitics, so that the port budgets' reference
   registers are those nearest the mean there, and repairs setup before
   hold;
4. the port clock step names its buffers' nets apart from the buffers.

The partition itself is that of clean-port-3; only its views were written
again (``make port-views``). The shift constraints of this run defined
``scan_clk`` at its own port only; they now define it on the functional
clock ports as well, with the views' functional clock arcs disabled (see
top-views-1), which gives the same shift figures on this global route but
is an input of the tree stage, so the next build of the top starts again
at the tree. The run used a working folder of its own, so
that top-route-4's databases stayed in place for its ECO and sign-off.

1 Tree
======

The port clock step met its window in two rounds (8 tap moves, 18 delay
buffers; worst port register +19.5 ps from the mean of 614.0 ps at the
slow corner, placement parasitics). The scan input of the ``hclk`` entry
mux took seven delay buffers, where top-route-4's took four: the AHB
registers came 149 ps before the scan clock's mean of 866 ps after the
tree. The flow's report of the tree's database (``4_cts.rpt``, func mode,
placement parasitics): setup −2.9 ps at the slow corner on 3 endpoints,
hold +5.1 ps at the fast corner and +7.4 ps at the slow corner
(top-route-4: −3.0, +5.0 and +17.9 ps).

.. image:: img/top-route-5.png
   :width: 300

2 Global route
==============

Global route ended without overflow (1,621,388 um of wire, usage 24% on
M2 and 25% on M3). The session after it then read, on the global route's parasitics
with the SDC read again:

=====================================  ======================  ======================
Figure, global-route parasitics        top-route-4             top-route-5
=====================================  ======================  ======================
setup, slow, before that session's     −33.6 ps (SDC of the    −23.3 ps (SDC read
repair                                 tree stage)             again)
setup, slow, after its setup repair    −                       −18.5 ps
hold, fast, before its hold repair     −69.7 ps (2,277         −123.8 ps (1,703)
                                       endpoints)
hold, fast, after it                   −14.6 ps                −49.4 ps
new or resized cells                   1,799                   1,772
=====================================  ======================  ======================

The hold repair now also sees the partitions' shift paths through their
views' ``scan_clk`` arcs; which endpoints made the larger miss before the
repair was not read. The flow's timing report of the global route (``5_1_grt.rpt``,
func mode, the project's SDC) and the shift-mode figures of a session of
its own with ``shift.sdc`` (one thread, global-route parasitics):

=====================================  ======================  ======================
Figure                                 top-route-4             top-route-5
=====================================  ======================  ======================
func setup, slow                       −45.2 ps (34)           −29.7 ps (36):
                                                               ``fab1_ready`` into
                                                               ``older`` and
                                                               ``skid_live``, row-valid
                                                               flags into slot release
func hold, fast                        −14.6 ps (35)           −49.4 ps (5): the scan
                                                               input of channel 1's
                                                               ``fab_valid``, and the
                                                               ``fab*_ready`` inputs
func hold, slow                        +23.0 ps                +8.2 ps
shift hold, fast                       −213.6 ps (3,307)       −62.5 ps (14): the
                                                               ``fab*_ready`` inputs,
                                                               ``haddr[0]`` −4.0 ps,
                                                               ``crd4_slot[3]`` −3.2 ps
shift hold, slow                       −220.1 ps (2,962)       −25.5 ps (1)
shift setup, slow                      met                     met
=====================================  ======================  ======================

The partitions' outputs into the SRAMs no longer miss shift-mode hold.
What is left at global route is the fabric ready window: ``fab*_ready``
reaches registers and a clock gate in the output stage that both setup
(from a 470 ps input budget) and hold (from a 0 ps one) bind, at both
modes, and the hold repair stays off those inputs in shift mode. The
fast-corner hold miss of −49.4 ps is the scan input of one register that
takes ``fab_valid`` from the skid, a path of one level.

3 Detailed route
================

Detailed route was started on 14 threads from this global route. Its
result is not part of this record.

==============================================
port-place-2: dce_port placed with timing met
==============================================

The partition was placed again (ORFS, 8 threads) after the CRC rewrite and the
deskew change of commit abeb78e, with the elastic buffer at a depth of 12. The
picture shows the placed cells coloured by unit, as in port-place-1.

.. image:: img/port-place-2.png
   :width: 600

1 Results
=========

The figures below come from the placed database with placement parasitics
and ideal clocks, at the slow corner, against port-place-1.

================================  ================  ================
Figure                            port-place-1      port-place-2
================================  ================  ================
EB_DEPTH                          16                12
cells (taps left out)             28,737            25,845
taps                              1,175             1,139
flops                             10,631            10,228
SLVT share                        10.8%             4.6%
outline (die)                     142.83 x 72.36    138.29 x 70.20 um
utilization after placement       59.1%             58.1%
lane_a_clk worst slack            +448 ps           +448 ps
lane_b_clk worst slack            +439 ps           +437 ps
core_clk worst slack              −623.6 ps         +55.1 ps
bounded crossings worst slack     −62 ps            +9.6 ps
core_clk TNS                      −59.6 ns          0
================================  ================  ================

2 Remaining near paths
======================

The core paths nearest to their limit are the credit outputs against their
720 ps output budget, and the head-tag decode of lane a inside the 600 ps
crossing bound::

     55.1   3 levels  u_link_control.link_up/QN -> crd_link_up
    179.4  11 levels  u_decoder_low.d1_base_middle[2]/QN -> u_decoder_high.d2_data[43]/D
      9.6  10 levels  u_lane_a_buffer.g_entry[11].word[64]/QN -> u_lane_a_buffer.rd_step_code[1]/D

The crossing path has little margin before the clock tree and routing. The
next step there, if routing takes it below zero, is to shorten the fanout of
each pop and the 12-to-1 head select.

3 Not checked
=============

No clock tree, routing or hold repair was run. With 25,845 cells and 1,139 taps
the partition holds 26,984 placed instances against the estimate of 24,000.

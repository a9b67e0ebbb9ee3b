===============================================
top-place-1: first placement of dce_top
===============================================

The full top RTL was synthesized and placed (ORFS, 4 threads, RTL of commit
d4273eb) on a provisional abstract of the partition (120 um x 60 um with the
partition's pins), because the partition's first abstract came only after the
run had started. The picture shows the L: the eight partitions (blue) stacked
in the long leg with port 0 at the corner, each port's four SRAMs east of it
in facing pairs, the top's own cells (green) along the spine and in the short
leg, and the notch (tan) at the north-east.

.. image:: img/top-place-1.png
   :width: 300

1 Results
=========

The figures below come from the placed database with placement parasitics
and ideal clocks, at the slow corner.

=================================  =========================================
Figure                             Value
=================================  =========================================
die                                L polygon, long leg 200.0 x 580.2 um, short
                                   leg 200.1 um tall reaching 147.0 um east
utilization over the L             52.0%
channels between partitions        at most 11.86 um
cells (taps left out)              49,159 (12,053 buffers and inverters)
flops                              10,405
SLVT share                         7.9%
core_clk worst slack               −271 ps (TNS −2.77 ns)
lane clocks worst slack            +421.6 ps
hclk worst slack                   +560 ps
bounded crossings worst slack      +230 ps
=================================  =========================================

2 Cause
=======

The worst paths are the fabric outputs of channel 3 and the credit pins of
port 0::

    -271.3  7 levels  u_drain3.u_output.u_output.q[156]/QN -> fab3_data[156]
    -111.9  3 levels  u_port0/crd_link_up -> crd0_link_up

The output registers of channel 3 were placed about 60 um from their pins,
and the credit pins of ports 0 to 2 sit at the inner corner, away from port 0,
as the floorplan plan requires. Register-to-register misses are small: the
register file's read paths (−44 ps) and the abort broadcast between staging
units of far ports (−20 ps).

3 Fix
=====

The next run takes the partition's real abstract (138.3 um x 70.2 um), sizes
the L for it, places each channel's output stage beside its pins and moves the
credit pins of the corner ports toward them along the corridor.

4 Not checked
=============

The polygon die worked through rows, taps, the power grid and placement, so
the rectangle fallback was not needed. No clock tree, routing or hold repair
was run. The placed cell count of 49,159 is above the top's planned 30,000
because of 12,053 placement buffers; the synthesized netlist is what the size
check reads.

=============================================
top-place-6: a column of rows for lane inputs
=============================================

The top was placed again (ORFS, 8 threads) on the committed RTL of
top-place-5 and the views of the routed partition from port-route-3. The
only change is in the floorplan: the partition stack now starts 4.32 um east
of the core's west edge, and the rows in between hold the input buffer of
every lane pin. The picture uses the colours of top-place-3.

.. image:: img/top-place-6.png
   :width: 300

1 Cause
=======

In top-cts-1 global routing stopped with 71,035 overflows, nearly all within
50 um of the west edge. The stack stood flush with the core, so no row lay
between a lane pin and its partition, and each pin's input buffer was placed
in the nearest channel between partitions, up to 56 um away. Every lane word
then ran along the die edge to a channel and back over the partition, where
the gcells have no capacity below M6.

2 Fix
=====

``PARTITION_WEST_COLUMN_UM = 4.32`` in ``flow/dce_top/config.mk`` moves the
stack and its SRAM columns east. After the 1.08 um halo the column has rows
3.24 um wide beside each partition, enough for its 130 input buffers. The
die, the core and the channels between partitions are unchanged.

3 Results
=========

Figures are func mode, slow corner, placement parasitics and ideal clocks, in
ps, from ``make top-report`` and ``make top-check``.

======================================  ===========  ===========
Figure                                  top-place-5  top-place-6
======================================  ===========  ===========
core_clk worst slack                    −57.8        −26.2
lane clocks worst slack                 −34.3        +36.9
hclk worst slack                        +451.7       +414.8
bounded crossings worst slack           +242.6       +333.8
total negative slack, all clocks        −600.7       −206.4
cells placed (taps left out)            56,441       56,265
SLVT share                              10.9%        10.9%
utilization over the L                  52.5%        52.5%
======================================  ===========  ===========

The worst core_clk paths are those of top-place-5::

    Clock core_clk, worst setup slack -26.2 ps
         -26.2  12 levels  u_regfile.port_index[0]$_SDFFE_PN0P_/QN -> u_regfile.port_stage[1]$_DFF_P_/D
         -25.0  12 levels  u_drain3.u_read_tag.q[25]$_DFF_P_/QN -> u_drain3.u_lookup.q[40]$_DFF_P_/D
         -23.9  15 levels  u_drain2.u_spine_stage.out_valid$_SDFF_PN0_/QN -> u_drain2.u_output/skid_live[1]$_SDFF_PN0_/D

``make top-check`` passes its 32 checks (channels up to 11.64 um, four
chains over 11,959 scan flops). The lane paths now pass at every partition,
and core_clk is placed within 2.8% of its period. Global routing of this
placement follows in the next record.

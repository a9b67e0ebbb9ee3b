============================================
port-place-1: first placement of dce_port
============================================

The full partition was synthesized and placed for the first time with the
flow's own outline, pins, grid and scan stitching (ORFS, 8 threads, RTL of
commit fd32360). The picture below shows the placed cells coloured by unit
(lane a red, lane b orange, deskew green, CRC and assembly cyan, flit FIFO
blue, link control violet, block path magenta, other flops grey). The lanes
enter on the west edge and the staging write leaves on the east edge.

.. image:: img/port-place-1.png
   :width: 600

1 Results
=========

The figures below come from the placed database with placement parasitics
and ideal clocks, at the slow corner.

=============================  ==============
Figure                         Value
=============================  ==============
cells (taps left out)          28,737
flops (scanned)                10,631 (10,619)
clock gates                    54
SLVT share                     10.8%
outline                        142.83 x 72.36 um at 58.0%
utilization after placement    59.1%
lane_a_clk worst slack         +448 ps
lane_b_clk worst slack         +439 ps
core_clk worst slack           −623.6 ps (TNS −59.6 ns)
bounded crossings worst slack  −62 ps
hold before the clock tree     −16.5 ps
=============================  ==============

2 Cause
=======

The worst core paths start at the CRC state and end at the flit FIFO's write
select, its clock-gate enables and the credit counter, through 41 levels::

    -623.6  41 levels  u_flit_check.crc_state[26]/QN -> u_link_control.pending[0]/D
    -616.0  42 levels  u_flit_check.crc_state[26]/QN -> u_flit_fifo.wr_select[5]/D
    -565.6             u_deskew.beat_data -> u_flit_check.beat_term (32 endpoints)

The CRC update was written bit-serially, and synthesis runs without ABC's
restructuring, so every CRC bit became a long XOR chain instead of a tree. The
residue compare then fed the FIFO write and the credit logic in the same
cycle. Smaller misses are in the decoder's 64-bit sums (−84 ps) and in the
elastic buffer's head-tag decode inside the 600 ps crossing bound (−62 ps).

3 Fix
=====

The CRC is rewritten as one reduce-XOR of masked inputs per bit, and the
residue compare gets its own register stage. The decoder's sums and the head
tag decode are shortened. The outline is 36% larger than the planned 120 um
by 60 um because the partition has 28.7 k cells where 24 k were estimated; the
top's stack takes the measured size.

4 Not checked
=============

No clock tree, routing or hold repair was run, and the timing above uses
placement estimates only.

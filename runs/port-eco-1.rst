========================================================
port-eco-1: fast-corner hold ECO on the routed partition
========================================================

The routed partition of port-route-4 missed hold at the fast corner on three
endpoints in its sign-off run, by at most 1.7 ps. ``make port-eco`` repairs
them on the routed database (``flow/dce_port/eco.tcl`` and
``eco_swap.tcl``), as the ORFS variant ``eco`` beside ``base``, at 4 threads.

1 Cause
=======

The flow repaired hold after the tree with a 15 ps margin on placement
parasitics. After routing, sign-off reads the three paths 15 to 17 ps
shorter: a scan hop into the scan input of a Gray pointer synchronizer in
func mode, and lane buffer words into the deskew hold registers on
``scan_clk`` in shift mode::

    fail hold/func/FF: -0.000241 ns, u_flit_check.g_slot[3].beat[60]$_DFF_P_/QN
         to u_lane_a_buffer.u_wr_gray_sync.meta[4]$_DFF_P_/SI
    fail hold/shift/FF: -0.001679 ns, u_lane_a_buffer.g_entry[8].word[64]$_DFF_P_/QN
         to u_deskew.held[0]$_SDFF_PN0_/D; 2 of 30729 endpoints miss

2 Fix
=====

Every fast-corner hold endpoint under 5 ps is found in one session per mode,
on sign-off's own SPEF of the database that sign-off judged. The 5 ps cover
the paths inside a partition that read worse in flat timing of the top than
alone. Each is repaired by a slower threshold voltage (SLVT to LVT to RVT) on
the cell of its path nearest the endpoint whose slow-corner setup stays at
15 ps or more. A swap keeps the footprint and pins, so no wire changes and
no detailed route runs. The shift session leaves the 133 cells that func
setup needs (paths under 45 ps at SS), which the func session lists.

Six flops went from LVT to RVT, ``u_flit_check.g_slot[3].beat[60]`` for the
func miss and five lane buffer words (``g_entry[0]``, ``[6]``, ``[8]`` of lane a,
``[1]``, ``[9]`` of lane b, bit 64) for the shift ones.

The check step of the same target reads the ECO database on sign-off's SPEF
(the wires are those of ``base``) and fails on any hold miss at the fast
corner or setup under 15 ps at the slow one. Run on ``base`` it fails with
−1.68 ps in shift mode.

===========================================  ============  ============
Figure, fast-corner hold unless named, ps    port-route-4  port-eco-1
===========================================  ============  ============
func, worst hold                             −0.24         +10.28
shift, worst hold                            −1.68         +5.64
hold endpoints under 5 ps, func / shift      1 / 4         0 / 0
func, worst setup at SS                      +18.26        +18.26
===========================================  ============  ============

3 Trials that failed
====================

A delay cell ahead of each endpoint (``insert_buffer`` with HB1xp67) needed
an incremental detailed route. It swept the whole partition on each
iteration (32 minutes each at 4 threads), left 450 M1 and M2 spacing
markers after two iterations and stopped on DRT-1231 at a pin that the ECO
had not touched. A first swap run checked setup only in the mode of its
session: its shift swaps slowed a func crossing path bounded by
``set_max_delay`` to −7.34 ps (``u_lane_b_buffer.rd_index[0]``), which the
check step caught. The list of func-critical cells was added for that.

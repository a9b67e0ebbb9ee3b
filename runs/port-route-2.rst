=============================================
port-route-2: dce_port routed, GDS and ECO
=============================================

The partition was run again from synthesis to GDS (ORFS, 6 threads to global
route, 8 for detailed route and the final stage) with two changes against
port-route-1, and then patched by a scripted ECO on the routed database. The
picture shows the routed partition with fill in grey.

.. image:: img/port-route-2.png
   :width: 600

1 Causes and fixes
==================

The first tree took 5,888 hold buffers before the repair stopped at its cap.
About 2,300 scan shift paths missed hold because the chains, stitched in
bands across the die, hopped between the branches of different clock gates.
The stitch now keeps each branch's flops together and walks the branches by
their centres. The chains have 12, 12, 23 and 23 branch changes::

    scan_stitch: chain 0 on lane_a_clk, 964 flops, 12 branch changes
    scan_stitch: chain 2 on core_clk, 4144 flops, 23 branch changes
    [INFO RSZ-0046] Found 546 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 878 hold buffers.

The core reset's crossing into the lane reset synchronizers missed its 600 ps
bound by 121 ps, because after the tree its input delay counts from the mean
core arrival. The partition's share of that input delay is now 150 ps
(specification, section 8.5), and the crossing passes with 29 ps to spare.

2 Results
=========

The figures below are func mode, worst slack in ps. The last two columns
read the extracted parasitics of the routed database (``report_timing.tcl``
with one SPEF for every corner).

=======================  ============  ============  ============  ============
Figure                   port-route-1  clock tree    global route  final
                         (global)
=======================  ============  ============  ============  ============
core_clk setup, slow     +9.2          +44.6         +36.3         +43.9
lane clocks setup, slow  +109.2        +107.4        +101.7        +106.6
crossings setup, slow    −121.2        +0.7          +6.1          +29.0
core_clk hold, fast      +5.0          −             +4.8          +3.4
lane clocks hold, fast   +4.6          −             +6.1          +6.1
hold buffers             6,341         878           +30           −
GR overflow              0             −             0             −
=======================  ============  ============  ============  ============

Detailed routing ended clean after 1 h 41 min (12,395 violations after the
first iteration, 1,808 after the second, 0 at the end). The partition holds
29,285 cells with its 1,139 taps at global route. The own checks on the final
netlist with its SPEF gave the figures below.

================================  ==========================  ==============
Check                             Slow corner                 Limit
================================  ==========================  ==============
core_clk insertion / skew         273.7 to 349.9 / 76.2 ps    250 / 100 ps
lane clocks insertion / skew      226.4, 236.3 / 56.4, 62.4   350 / 80 ps
Gray buses delay / spread         106.1 / 7.1 ps              600 / 150 ps
SLVT share                        5.64%                       28%
================================  ==========================  ==============

The core insertion is 100 ps over the partition's 250 ps share of the 600 ps
from the top pin. The flit FIFO's nine gated branches of 481 flops take four
buffer levels under their gates.

3 Sign-off on the routed database
=================================

The sign-off tool's first full run on a routed partition (all checks, 8
cores, 20 minutes) passed 23 checks and failed four. The passing ones include
drc (0 violations in the 36 windows drawn), lvs, routing, gatesim, equiv,
rtl, bench, coverage (100% of lines and branches at this level), mutants
(28 of 30 and 15 of 20), clocks, sdc, constrained, exceptions, power
(11.92 mW on the workload) and ir (0.23% against the partition's 1.0%).
The failures were::

    FAIL  electrical   three pins up to 22 ps over the 320 ps slew limit;
                       scan_in[0], scan_in[1], scan_out[2], scan_out[3] meet
                       a flop with no buffer between
    FAIL  slack        hold in shift mode, -92 ps (SS) to -67 ps (FF), 88 to
                       148 endpoints, all between the lane and core trees
    FAIL  crossings    no crossing scheme was listed
    ERROR record       runs/signoff.csv had no row yet

The shift-mode misses are the Gray pointers into their synchronizers and the
core reset into the lane reset synchronizers. The flow repairs hold with the
functional crossings cut, so these paths, which shift and capture on
``scan_clk`` through both trees, were never repaired.

4 Fixes for the next run
========================

A scripted ECO on the routed database was tried first. It buffered the six
unbuffered scan ports, repaired one slew and 160 hold endpoints with 427
cells, and moved only the new cells by at most 3.1 um, but the detailed
router then rebuilt every net from fresh global routes over the existing
wires (402,263 violations at 30% of its first iteration), so it was stopped.
The fixes went into the flow instead:

- the chain stitch adds a buffer at every scan port that has none;
- after the tree, a session of its own (``flow/common/shift_hold.tcl``)
  repairs hold against ``shift.sdc``;
- the repair after global route keeps a slew margin of 10%;
- ``signoff/dce_port.toml`` lists the crossing schemes (Gray pointer and lane
  status synchronizers, the elastic buffer words as qualified data, the
  resets), and the crossings check now passes on this database.

The partition is being rebuilt from global placement with these fixes.

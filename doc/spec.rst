.. -----------------------------------------------------------------------------
.. spec.rst
.. Specification, floorplan and clocking of Dassie-CE
.. -----------------------------------------------------------------------------

==============================================
Dassie-CE Receive Copy Engine: Specification
==============================================

1 Overview
==========

Dassie-CE is the receive half of the link-compressed bulk copy engine in the
scale-up endpoint of a training GPU, which carries two of these blocks. The
sender codes each 1 KB chunk of a copy in 32-byte blocks and packs the codes
into CRC-protected flits. Dassie-CE receives them on eight link ports of two
lanes each, decodes one block per core cycle into the staging buffer of each
port, and drains the staged rows to the memory fabric over four 256-bit write
channels. Its pins, formats and registers are given in the Dassie-CE Interface.

The design is built in ASAP7 at 1.0625 GHz as the two levels below. The port
partition is hardened once and placed eight times.

=============  ============  =================  ==============  ====================================
Level          Module        Instances          Signal layers   Planned size
=============  ============  =================  ==============  ====================================
partition      ``dce_port``  ``u_port0`` to 7   M1 to M5        24,000 instances
top            ``dce_top``   one                M1 to M7        15,000 own instances, 32 SRAMs
=============  ============  =================  ==============  ====================================

M8 and M9 carry power only. The configurations are ``designs/dce_port.json``
and ``designs/dce_top.json`` with ``signoff/dce_port.toml`` and
``signoff/dce_top.toml``, and the locked limits stand in the two
``.limits.toml`` files beside them.

1.1 Targets
-----------

The specification's targets are listed below. Timing is signed off at SS,
0.63 V and 100 C with 5% OCV, and hold also at FF.

=======================================  ================================================
Target                                   Limit
=======================================  ================================================
setup and hold                           met in ``func`` and ``shift`` at both corners
setup uncertainty                        3% of each period
hold uncertainty                         8 ps
SLVT cells                               28% at most
lane clock skew                          80 ps
``core_clk`` skew across both levels     100 ps
lane clock insertion                     350 ps from the partition pin
``core_clk`` insertion                   600 ps from the top pin
Gray bus delay                           600 ps at every corner
Gray bus bit-to-bit spread               150 ps at every corner
static IR drop                           2.5% per rail, 1.0% partition and 1.5% top
starting utilization                     58% partition, 52% top
channels between partitions              12 um at most
latency                                  22 core cycles (Dassie-CE Interface, 15.1)
port data rate                           106.0 Gb/s (Dassie-CE Interface, 15.2)
=======================================  ================================================

The SRAM Liberty view is typical only (0.7 V, 25 C). Every figure that rests
on it at SS or FF is an estimate, and its setup and hold are derated by 10%.

2 Port partition
================

2.1 Pipeline
------------

The port pipeline is shown below. The lane stages exist once per lane and run
on that lane's clock. The sizing parameters are the elastic buffer depth
EB_DEPTH (12, from the accepted 12 to 24, section 8.2) and FLIT_CREDITS
(11).

======  ==========  ===================================================================
Stage   Clock       Function
======  ==========  ===================================================================
L1      lane        input register of ``lane_valid``, ``lane_ctrl``, ``lane_data``
L2      lane        marker lock and idle drop
L3      lane        elastic buffer write, EB_DEPTH entries of 65 bits, Gray write pointer
C1      core        synchronized pointers, read of both lanes, deskew on the marker tags
C2      core        128-bit beat register, lane status
C3      core        CRC term of the beat, beat assembly
C4      core        CRC state, beat copies for assembly
C5      core        CRC residue check, flit written into the flit FIFO
F       core        flit FIFO of FLIT_CREDITS − 2 = 9 entries of 512 bits
U1      core        one-cycle unpack loop, with the code header select over the 28 code
                    words of the two-flit window, the length decode and the offset add
U2      core        256-bit unpack shifter, eight payload words from the offset plus one
D1, D2  core        decoder with four 64-bit base-delta adders and the zero and raw select
W       core        staging output registers ``stg_*`` and credit return ``crd_*``
======  ==========  ===================================================================

The write side of each elastic buffer never stalls, because a PHY cannot be
held. The read side reads an entry in the cycle in which the second
synchronizer stage presents the write pointer. The pointers run over 2 ×
EB_DEPTH positions in the middle of a reflected Gray code, whose two ends
differ in one bit, so that the wrap changes one bit for any depth. Because the
core clock is faster than either lane, the read side never underflows in steady
state and only idles.

The two-flit unpack window holds the head flit and the next one, which a code
of the head can continue into. The flit FIFO and the window together hold
FLIT_CREDITS flits, one per credit. The block path (``dce_block_path``) takes
the oldest FIFO entry with its lost flag and returns a release pulse for each
flit that leaves the window. The link stream counts the credits and sends them
one per cycle.

2.2 Units
---------

The units of the partition are listed below, one module per file in
``rtl/port``.

========================  ==================================================================
Module                    Function
========================  ==================================================================
``dce_port``              partition top, clock muxes, reset synchronizers, link stream
``dce_marker_lock``       L1, L2 and the elastic buffer write request
``dce_elastic_buffer``    storage, Gray pointers and overflow flag of one lane
``dce_deskew``            lane status crossing, marker search, lockstep read, C2
``dce_flit_check``        C3 to C5
``dce_flit_fifo``         flit FIFO with the lost flags
``dce_link_control``      link state, credit counting and return, status outputs
``dce_block_path``        unpack window, loop, shifter, decoder and W stage
``dce_unpack_window``     head and next flit, per-word code tables
``dce_unpack_loop``       U1 and block sequencing
``dce_unpack_shifter``    U2
``dce_decoder_low``       D1, delta extraction and low-half sums
``dce_decoder_high``      D2, upper-half correction of the sums
``dce_decoder_adder``     parallel-prefix adder of one element
``dce_stage_out``         W stage, the staging write registers
========================  ==================================================================

2.3 Ports
---------

The partition ports are listed below. Every output is driven by a register and
every input but the clocks, resets and scan controls goes first to a register.

========================================  ===  =====  ============  ==========================================
Port                                      Dir  Width  Clock         Function
========================================  ===  =====  ============  ==========================================
``lane_a_clk``, ``lane_b_clk``            in   1                    lane clocks
``lane_a_rst_n``, ``lane_b_rst_n``        in   1      asynchronous  lane resets
``lane_a_valid``, ``lane_a_ctrl``         in   1      lane a        lane a word qualifiers
``lane_a_data``                           in   64     lane a        lane a word
``lane_b_valid``, ``lane_b_ctrl``         in   1      lane b        lane b word qualifiers
``lane_b_data``                           in   64     lane b        lane b word
``core_clk``                              in   1                    core clock
``core_rst_n``                            in   1      core          synchronous reset from the top
``scan_clk``, ``scan_mode``, ``scan_en``  in   1                    scan controls
``scan_in``                               in   4      ``scan_clk``  chain inputs
``scan_out``                              out  4      ``scan_clk``  chain outputs, tied 0 in RTL
``stg_wr_en``                             out  1      core          staging write
``stg_wr_row``                            out  7      core          staging row
``stg_wr_copy``                           out  5      core          copy ID of the row
``stg_wr_chunk``                          out  16     core          chunk index of the row
``stg_wr_data``                           out  256    core          row data
``slot_free``                             in   4      core          one-cycle pulse per freed slot
``crd_flit``                              out  1      core          one-cycle pulse per flit credit
``crd_slot``                              out  4      core          registered copy of ``slot_free``
``crd_link_up``                           out  1      core          link state
``sts_lane_lock``                         out  2      core          lock of lane a [0] and lane b [1]
``sts_aligned``                           out  1      core          deskew aligned
``sts_crc_err``                           out  1      core          pulse per dropped flit
``sts_code_err``                          out  1      core          pulse per code error
``sts_deskew_err``                        out  1      core          pulse per deskew error or overflow
``cfg_enable``                            in   1      core          quasi-static enable, 0 holds the link down
========================================  ===  =====  ============  ==========================================

3 Top
=====

3.1 Units
---------

Each port owns four ``dce_staging_ram`` wrappers around ``fakeregfile_128x64``
(128 rows of 64 bits, one write and one read port, both on ``core_clk``), so
the top has 32 SRAMs and 64 SRAM clock pins. SRAM k of a port holds bytes 8k
to 8k+7 of a row. The kit's own Verilog model of the macro has other pins and
ORs its writes, so ``models/fakeregfile_128x64.sv`` is a two-port model with
the pins of the Liberty view, masked overwrite, one cycle of read latency and
its output held while ``ren_in`` is low.

The top units are listed below, one module per file in ``rtl/top``.

========================  ==================================================================
Module                    Function
========================  ==================================================================
``dce_top``               top level, clock muxes, reset synchronizers and reset tree root
``dce_reset_leaf``        last reset stage beside its loads, one per partition and unit
``dce_local_copy``        a unit's own register copy of a broadcast abort or release
``dce_staging``           staging buffer and port-side registers of one port
``dce_staging_ram``       SRAM wrapper
``dce_slots``             row-valid bits, slot tags and row pick of one port
``dce_drain``             drain channel of one port pair
``dce_spine_stage``       clock-gated drain stage with abort drop and its own stall copy
``dce_drain_output``      fabric output register, two-entry skid and drain stall
``dce_gated_register``    register loaded through a clock gate
``dce_sliced_register``   wide register with a clock gate for each slice of its bits
``dce_completion``        block counters and done flags of the 32 copies
``dce_regfile``           core-domain register file and register handshake
``dce_ahb_slave``         AHB-Lite slave on ``hclk``
========================  ==================================================================

The top keeps 128 row-valid bits per port. A staging write sets the bit of its
row and the drain clears it when it issues the read, so the drain never reads a
row in the cycle of its write. Each slot records the copy ID and chunk index of
its writes and counts its issued rows. At 32 it pulses ``slot_free`` to the
partition, which returns the slot credit on ``crd_slot``, and its tag is
cleared. Abort and slot release free slots in the same place.

3.2 Drain pipeline
------------------

The stages of one channel are listed below, counted from the edge E at which
the SRAM samples the staging write. The count is the same on every channel,
which gives DRAIN_LATENCY = 7.

==========  ==================  ===========================================================
Edge        Stage               Function
==========  ==================  ===========================================================
E           staging write       SRAM row written, slot tag recorded
E+1 to E+3  row-valid delay     the row-valid set passes three narrow stages
E+3         row valid           row-valid bit set
E+4         pick and read       row picked and its bit cleared, SRAM read address sampled
E+5         SRAM output         read data registered beside the SRAMs, base looked up
E+6         spine               spine stage, fabric address formed
E+7         output              output register, with the skid behind it
==========  ==================  ===========================================================

The row-valid bit is set three cycles after the write because narrow delay
stages there cost less than wide stages in the spine, and a delayed set is
dropped when its slot was freed in the meantime.

At the pick, each port's copy ID is decoded and the picked one is held
one-hot beside the read tag, so that the copy table lookup of the next
stage, an AND-OR of the 32 copy bases, takes its select straight from a
register. The register file's copy bases reach the same AND-OR in a few
levels, and with the decode behind the read tag the hold buffers that those
short paths need cost the long ones their setup slack (run top-route-10).

The output register advances on ``fab<c>_ready`` taken from the pin into its
clock gate enable, which is high when the register is empty or the fabric is
ready. The register has a clock gate for every 38 bits, eight in all, so that
each gate's clock comes only a shallow subtree ahead of its flops. The
upstream stages stall from the occupancy of the output register and the
skid, never from a registered ready alone, so that ready held low with an
empty output never stops the spine. A fabric that waits for valid before it
raises ready therefore works.

The output stage sets its registered ``hold`` when two or more of the output
register and the two skid entries are full. The SRAM output stage and the spine
stage each register their own copy of ``hold`` and stall on it, so the wire
from the fabric edge (over 600 um for channel 3) has a whole cycle. The issue
of the row pick follows the copy of the SRAM output stage. The spine therefore
stops one cycle after ``hold`` rises, and the skid holds the two beats that can
still arrive. The skid is written in order into two entries with a head
pointer, and a beat of an aborted copy or a released slot leaves it at once.

The count behind ``hold`` takes an arriving beat and every skid entry as full
without their abort and release compares. A dropped beat can therefore stall
the spine one cycle longer than needed. That can happen only while ready is low
or the skid holds a beat, so it changes neither the handshake nor the drain
latency.

4 Floorplan
===========

4.1 Outline and placement
-------------------------

The outline is an L with the long leg on the west, along the PHY beachfront,
and the short leg along the south. The notch for the link transmitter is the
north-east rectangle. The first plan has a long leg 200 um wide and 580 um tall
and a short leg 200 um tall reaching 120 um east of it, so the core area is
140,000 um\ :sup:`2`. The die is drawn as that polygon. If the flow cannot take
it, the fallback is the bounding rectangle with the notch blocked for cells,
routing and grid. The final outline is fixed at RTL freeze (section 8.7).

The eight partitions are stacked in the long leg in R0, port p beside lanes 2p
and 2p+1, so port 0 is next to the corner and ports 6 and 7 are the far pair.
A partition is planned at 120 um by 60 um, and with channels of 12 um the stack
is 8 × 60 + 7 × 12 = 564 um tall. Each partition flows from west to east, with
its lane pins on the west edge and its staging, credit and status pins on the
east edge. A column of rows 4.32 um wide lies between the die's west edge and
the stack, and holds the input buffer of every lane pin between the pin and
its partition.

East of each partition lie its four SRAMs (8.36 um by 33.6 um, all pins on one
long edge on M4) as two pairs stacked north and south. Each pair is an MY macro
and an R0 macro whose pin edges face a shared channel, so that both take the
``stg_wr_*`` bus and return read data into the same channel. The row-valid and
drain select logic of the port sits east of the SRAMs.

4.2 Drain spine
---------------

The spine runs south along the east side of the long leg on M5 and M7, which
are vertical, turns at the corner and runs east along the short leg on M4 and
M6, which are horizontal, to the fabric edge. Its register stages are spaced
along that path, and the layer change at the corner is kept clear of the
credit corridor. Channel 3 is the longest. At the corner the spine carries
about 1,200 wires, 300 per channel (256 data bits, the fabric address, the copy
ID and valid). In the 80 um east of the partitions that is 41% of the M5 and M7
tracks (1,666 and 1,250), and in the 200 um short leg 16% of the M4 and M6
tracks. The SRAMs block M1 to M4 only, so the spine can cross
them.

4.3 Pins
--------

The pin sides are listed below.

==========================================  =====================================================
Pins                                        Side
==========================================  =====================================================
lane interfaces (1,088 pins)                west edge of the long leg, lane 0 at the south, each
                                            port's 136 pins beside its partition
``crd<p>_*`` of ports 3 to 7                inner edge of the notch beside each port
``crd<p>_*`` of ports 0 to 2                north edge of the short leg next to the inner corner
fabric channels, AHB-Lite, ``hclk``,        east end of the short leg (about 1,370 pins on
test ports, ``core_rst_n``, ``hresetn``     200 um)
``core_clk``                                inner corner of the L
==========================================  =====================================================

Ports 0 and 1 and most of port 2 lie beside the short leg and have no notch edge
of their own. Their credit routes run north of the point where the spine turns,
in a corridor kept free for them. ``core_clk`` enters at the inner corner
because it is nearest to both ends of the trunk.

4.4 Power grid
--------------

The partition grid uses M1 and M2 rails and straps on M5 and M6, with its
supply pins on M6. The top adds its own rails and straps and an M8 and M9 mesh,
which joins the M6 pins of the partitions. M6 connects to M7 with a cut pitch of
0.078 um and M8 to M9 with 0.114 um.

The top's grid is sized for the two SRAM columns, which draw about 80 mW in a
strip about 30 um wide. It is given below for each net.

=====  =========  =========  =====================================================
Layer  Width      Pitch      Extent
=====  =========  =========  =====================================================
M5     0.216 um   5.4 um     the whole core
M6     0.288 um   5.4 um     the whole core
M7     0.544 um   10.8 um    the whole core
M8     2.0 um     10.8 um    the whole core
M9     1.6 um     21.6 um    the whole core, the block's supply pins
M5     0.12 um    1.08 um    over each SRAM, joined to its M4 supply pins
M6     0.288 um   2.7 um     over each SRAM
M7     0.544 um   2.7 um     over each SRAM
=====  =========  =========  =====================================================

5 Clocks
========

5.1 Clock table
---------------

The clocks are listed below. Every clock also gets 8 ps of hold uncertainty,
and all clocks are asynchronous to each other.

==========================  ===============  ==========  ===========  ===================================================
Clock                       Source           Period      Setup unc.   Sinks
==========================  ===============  ==========  ===========  ===================================================
``core_clk``                pin              941.17 ps   28.3 ps      top registers, 64 SRAM clock pins, core side of
                                                                      the 8 partitions
``lane0_clk`` to            pins, partition  1204.3 ps   36.2 ps      one lane's input, marker logic and buffer write
``lane15_clk``              ``lane_a_clk``                            side
                            and
                            ``lane_b_clk``
``hclk``                    pin              1600 ps     48 ps        AHB-Lite slave
``scan_clk``                pin              10000 ps    300 ps       every register in ``shift`` mode
==========================  ===============  ==========  ===========  ===================================================

The lane period is that of 830.08 MHz at +300 ppm. The modes are ``func``
(``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``scan_mode`` = 1, only
``scan_clk``, ``scan_en`` timed).

5.2 Muxes and trees
-------------------

Each level muxes its own functional clocks with ``scan_clk`` at their entry,
under ``scan_mode``, behind ``dce_clock_mux``. The partition muxes lane a, lane
b and core. The top muxes core, for its own registers and the 32 SRAMs, and
``hclk``. The partitions receive the unmuxed ``core_clk`` and lane clocks.
Clock gates are ICG cells behind ``dce_clock_gate``, whose test enable is
``scan_en`` and which runs its clock while its domain is in reset.

The lane trees stay inside the partition, with at most 350 ps of insertion
from the partition pin and 80 ps of skew. The 600 ps of ``core_clk`` insertion
from the top pin is shared as at most 250 ps inside the partition from its pin
and the rest for the top trunk. The trunk is balanced at the registers and not
at the partition pins. The top's registers and the 64 SRAM clock pins are given
the partition pin arrival plus the partition's pin-to-register latency, read
from its timing view, so that the skew across both levels stays within 100 ps.
The SRAM clock pins must arrive no later than the partition's W registers
(Dassie-CE Design Review, finding S4). The top's clock tree check, which
reads both levels flat, compares each SRAM's write clock with the earliest
partition register that writes it at each corner, and fails where the SRAM
is later. The top routes each lane clock from its
pin to the partition pin without more delay than the shortest lane data wire.

The top's tree is built in four steps. The tree builder clocks the top's
registers and clock gates (as plain sinks) in functional mode, with the
partition and SRAM clock pins taken off, because it spread the partition pins
over 100 ps and balanced ``scan_clk`` inside the functional tree. Its H-tree
gives each branch the same number of sink clusters, which on the L hangs some
leaves on a branch far from them, so each leaf more than 60 um from its
driver is then fed from the nearest branch of the tree's last level. The eight
partition pins are then driven by a branch of their own, a binary tree of
equal arms along the east edge of the stack, and buffers are added ahead of
the branch or ahead of the top's tree until the partitions' registers meet the
mean arrival of the top's registers. A partition's registers are taken at
its pin arrival plus their mean arrival after the pin at the slow corner,
which is written beside the partition's timing views from the same database
and parasitics. The views' own clock tree paths are not used, because they
read up to 80 ps under the register arrivals. Last, each
SRAM gets a clock buffer beside its pins, fed from the net of the top's tree
whose arrival brings the SRAM 50 ps ahead of the partitions' registers at
the slow corner, with small pad buffers to make up the rest. With a lead of
20 ps the SRAM clock came 64 ps after those registers at the fast corner, and
the write data missed the SRAM's 55 ps hold. The SRAMs are the top's own
sinks and stay below its clock mux: beside the stack a binary branch from
the mux's net gives one tap to each staging unit, since the register tree's
nets near the north end of the stack come too late. The partition branch is
never a feed, because it leaves the ``core_clk`` pin ahead of the top's mux,
and an SRAM on it would take the functional pin's clock in shift mode while
the drain registers that read it take ``scan_clk``.

5.3 Crossings
-------------

The crossings are listed below. Each is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, and no clock groups are
used.

=================================  ======  ==============  ===================  =================
Crossing                           Count   Direction       Synchronizer         Bound
=================================  ======  ==============  ===================  =================
elastic buffer write pointer       16      lane to core    two flops, Gray      600 ps
elastic buffer read pointer        16      core to lane    two flops, Gray      600 ps
elastic buffer storage read        16      lane to core    pointer handshake    941 ps
lane lock and overflow toggle      16      lane to core    two flops            941 ps
lane reset into the core side      16      lane to core    reset synchronizer   941 ps
core reset into the lane side      16      core to lane    reset synchronizer   1204 ps
AHB request                        1       hclk to core    two flops            941 ps
AHB address, write data, write     1       hclk to core    held data            941 ps
AHB acknowledge                    1       core to hclk    two flops            1600 ps
AHB read data                      1       core to hclk    held data            1600 ps
core reset into ``hclk``           1       core to hclk    two flops            1600 ps
interrupt                          1       core to hclk    two flops            1600 ps
=================================  ======  ==============  ===================  =================

The 32 Gray buses also have a bit-to-bit spread of at most 150 ps at every
corner, which the project's own script reports. The storage read needs no
synchronizer, because an entry is read at least two core cycles after the
pointer that covers it has been sampled, but its path must still be bounded.
Held data is stable before its request or acknowledge rises and stays so until
the other side has answered.

6 Resets
========

6.1 Each reset alone
--------------------

The resets are ``core_rst_n``, ``hresetn`` and ``lane0_rst_n`` to
``lane15_rst_n``, all active low and asynchronous at the pins. Each is
released through ``dce_reset_sync`` in its own domain, and every other register
uses a synchronous reset from a synchronizer output, because no ASAP7 scan flop
has an asynchronous reset. The clock gate wrapper enables its clock while its
domain's reset is asserted, so that gated registers see the reset (E3).

The top synchronizes ``core_rst_n`` once and pipelines it through
CORE_RESET_STAGES = 2 plain flops to the ``core_rst_n`` pins of the partitions,
which use it directly as a synchronous reset. The first stage is one root
register, and the second is a tree of 22 leaves (``dce_reset_leaf``): one
beside each partition's pin, one per staging unit and drain channel, one for
completion and one for the register file. The top's own core registers take
the same two stages, so that every part leaves reset in the same cycle.

Each side of an elastic buffer is also held in reset by the other side's reset.
A lane reset is synchronized into the core domain and holds that lane's read
side and the port's deskew, and the core reset is synchronized into each lane
domain and holds the write side (L1 to L3, lock included). Neither side uses
the other's pointer until both are out of reset, and the port relocks on the
next marker pair (E2). The core reset is synchronized into ``hclk``, and while
it is asserted the slave answers core-domain accesses with ERROR and raises no
request (E5). The effects at the pins are given in the Dassie-CE Interface,
section 13.

6.2 Minimum lengths
-------------------

A reset must be held until every register it clears has seen it and every
crossing it touches has flushed the old state before either side leaves reset.
The chains that set the lengths are listed below, for the worst case of each
synchronizer (a plain two-flop synchronizer where a reset crosses, one period
to assert and at least one period to release a two-flop synchronizer).

====================  ==================================================================  ==========
Reset                 Chain that must finish before the other side leaves reset           Need
====================  ==================================================================  ==========
``core_rst_n``        hclk view asserts (2 stages, 941 ps crossing, 2 ``hclk`` cycles),   7.6 ns
                      request dropped (1 ``hclk``), drop seen in core (941 ps, 2 core
                      cycles), less the 3 core cycles the core takes to leave reset
``core_rst_n``        read pointer reset (3 core cycles), Gray bus (600 ps), 2 lane       1.8 ns
                      cycles, less the lane side's release of 3 core and 1 lane cycle
``core_rst_n``        write pointer reset (2 core and 1 lane cycle), 600 ps, 2 core       2.8 ns
                      cycles, less the 3 core cycles of release
``lane<n>_rst_n``     write pointer reset (1 lane cycle), 600 ps, 2 core cycles, less     2.8 ns
                      the core side's release of 1 core cycle
``lane<n>_rst_n``     read pointer reset (1 core cycle), 600 ps, 2 lane cycles, less      2.8 ns
                      the lane side's release of 1 lane cycle
``hresetn``           request dropped (1 ``hclk``), seen in core (941 ps, 2 core          8.6 ns
                      cycles), acknowledge dropped (1 core), seen in ``hclk`` (1600 ps,
                      2 ``hclk`` cycles), less 1 ``hclk`` cycle of release
====================  ==================================================================  ==========

The lengths below take about twice the longest chain and are stated in cycles
of the domain's own clock.

====================  ===============================  ===========  ==========
Reset                 Minimum                          Time         Need
====================  ===============================  ===========  ==========
``core_rst_n``        16 ``core_clk`` cycles           15.1 ns      7.6 ns
``lane<n>_rst_n``     16 lane clock cycles             19.3 ns      2.8 ns
``hresetn``           16 ``hclk`` cycles               25.6 ns      8.6 ns
====================  ===============================  ===========  ==========

The pipelines clear themselves, because a synchronous reset that is asserted
asynchronously at the synchronizer is seen by every register of its domain for
at least two edges, however short the pulse. The status and overflow toggle
synchronizers of a lane are cleared within the lane chains above.

7 Scan
======

Full scan uses SDFH flops swapped in after synthesis and stitched after global
placement, with 4 chains in each partition and 4 at the top, 36 in all. Each
chain holds the flops of one clock tree only, ordered by position within
the branch of each clock gate. Chains that share a tree split its flops into
about equal parts in bands from the south. No lockup cells are placed, because
shift never crosses from one tree to another.

The chains are listed below. The ports are those of the level. The top
connects ``scan_in[k]`` and ``scan_out[k]`` of port p to its pins
``scan_in[4p+k]`` and ``scan_out[4p+k]``, and its own chains use pins 32 to 35.
The flop counts are those of the delivered layout.

=========  ======  ===================================  ================  ============
Level      Chain   Ports                                Clock tree        Flops
=========  ======  ===================================  ================  ============
port p     4p      ``scan_in[0]``, ``scan_out[0]``      ``lane_a_clk``    975
port p     4p+1    ``scan_in[1]``, ``scan_out[1]``      ``lane_b_clk``    975
port p     4p+2    ``scan_in[2]``, ``scan_out[2]``      ``core_clk``      4,151
port p     4p+3    ``scan_in[3]``, ``scan_out[3]``      ``core_clk``      4,150
top        32      ``scan_in[32]``, ``scan_out[32]``    ``core_clk``      3,957
top        33      ``scan_in[33]``, ``scan_out[33]``    ``core_clk``      3,957
top        34      ``scan_in[34]``, ``scan_out[34]``    ``core_clk``      3,956
top        35      ``scan_in[35]``, ``scan_out[35]``    ``hclk``          89
=========  ======  ===================================  ================  ============

SDFHx1 has only QN, so each stage inverts and the shift simulation expects
that. The flops of ``dce_reset_sync`` have asynchronous resets and stay off the
chains, and no chain ends on the first stage of a synchronizer. The top's
``core_clk`` chains end on a staging register and its ``hclk`` chain on a held
request register of the AHB slave, so the clock-domain crossings into
``scan_out`` in ``func`` are the same in every layout. Clock gates
take ``scan_en`` as their test enable. In ``shift`` the scan ports are timed
with 2000 ps of input and output delay against ``scan_clk``.

8 Derivations
=============

8.1 Link and drain rates
------------------------

The rates are derived below.

===================================================  ===========================
Quantity                                             Value
===================================================  ===========================
lane rate, 64 bits at 830.08 MHz                     53.125 Gb/s
port rate, two lanes                                 106.25 Gb/s, 100.0 bits per
                                                     core cycle
flit rate, markers every 1025 words                  106.15 Gb/s (106.11 at
                                                     −300 ppm)
flit time, 4 words                                   4818.8 ps, 5.12 core cycles
drain, 4 channels of 256 bits                        1024 bits per core cycle
expansion bound, 1024 / (8 × 100)                    1.28
expansion bound per channel pair, 256 / (2 × 100)    1.28
expansion bound of one port, decoder 256 / 100       2.56
===================================================  ===========================

Because each channel serves one pair of ports, the bound of 1.28 holds for each
pair's mean, for a transmitter that sends its chunks one after another, and
not only for the mean of all eight ports (O5). One that interleaves chunks
holds its slots longer and can fall below the goal. In the sustained
workload a pair at 1.25 (2.5 blocks per flit) needs 0.976 beats per cycle of
its channel's one, and at 1.28 it needs 0.999.

8.2 Elastic buffer depth and margin
-----------------------------------

At a skew of EB_DEPTH − 4 words the entry of the leading lane that pairs with a
new word of the lagging lane is read while four spare entries remain before the
writer reaches it again. The margin is derived below with the leading lane at
+300 ppm (word time 1204.3 ps).

=================================================================  ==========
Term                                                               ps
=================================================================  ==========
four spare entries, 4 × 1204.3                                     4817
Gray bus of the lagging lane's write pointer                       −600
two synchronizer cycles and the read cycle, 3 × 941.2              −2824
drift between marker pairs, 1027 words at 600 ppm                  −742
margin                                                             651
=================================================================  ==========

The margin also covers the skew inside the lane tree (80 ps) and the core tree
(100 ps), leaving 471 ps. A read one cycle later would miss by 290 ps, which is
the failing case of E4. The margin does not depend on EB_DEPTH, because the
spare is always four entries, so depths from 12 to 24 tolerate 8 to 20 words.

The depth is the parameter that moves the partition's size most. The first
placement at a depth of 16 held 28,737 cells (run port-place-1). One elastic
buffer synthesizes to 2,499, 3,283 and 4,938 generic cells at depths 12, 16
and 24, so the partition holds about 27,200 cells at 12 and about 32,000 at 24.
No depth in the accepted range comes near the estimate of 24,000 cells. The
nearest, 12, is built, and the port tolerates a skew of 8 words.

The write side sees the read pointer through the reverse Gray bus and its own
two synchronizer stages, up to 600 + 3 × 1204.3 = 4213 ps after a read. At the
largest skew and drift it sees an occupancy of up to 18.96 entries although only
15.46 are unread. A full check at EB_DEPTH would flag overflows from a skew of
9.0 words (S1), so the overflow flag is raised only at a write-side occupancy of
EB_DEPTH + 6. An overrun smaller than that rewrites an unread entry, and its
flit fails the CRC.

8.3 Flit buffer depth
---------------------

A flit credit comes back after the loop below, counted in core cycles with the
lanes at +300 ppm.

=====================================================================  ============
Term                                                                   Core cycles
=====================================================================  ============
first to last word of the flit, 3 × 1204.3 ps                          3.84
last word to the flit written into the FIFO, 2 lane cycles, 600 ps     10.20
and 7 core edges
FIFO to the unpack window                                              1.00
release to ``crd_flit`` with the last write                            6.00
transmitter turnaround, 4 × 1204.3 ps                                  5.12
fixed part of the loop                                                 26.15
=====================================================================  ============

The flit time is 5.118 core cycles. A flit released r cycles after it reaches
the window needs (26.15 + r) / 5.118 credits to keep the link busy. The table
below gives the credits for some flits.

==============================================  =====  =======
Flit                                            r      Credits
==============================================  =====  =======
one or two short codes                          2      6
steady stream at the 1.28 bound                 5      7
ZRUN of 16 blocks                               17     9
ZRUN of 32 blocks                               33     12
==============================================  =====  =======

The longest hold is a ZRUN of 32 blocks, which keeps its flit in the window
for about 33 cycles, so FLIT_CREDITS is set to 11 (a flit FIFO of 9 entries
and the two-flit window). Eleven credits cover 56.3 cycles, the fixed loop
plus a hold of 30 cycles, and the steady stream at the bound needs only seven.
A ZRUN of 32 stalls the transmitter for about 3 cycles, and two in successive
flits for about one flit time, while the decoder is busy with the 32 or 64
blocks of those words.

8.4 Latency
-----------

The latency is recounted below from t_last of the Dassie-CE Interface, section
15.1, which is the lane edge that samples the last word at L1. It counts three
lane registers (L1 to L3) and the 600 ps Gray bus (B4).

======================================================  ============
Segment                                                 Core cycles
======================================================  ============
L1 to the buffer write at L3, 2 lane cycles             2.56
Gray bus, 600 ps                                        0.64
two synchronizer stages and the read cycle (C1)         3
beat register (C2)                                      1
CRC, flit assembly and check (C3 to C5)                 3
flit FIFO to the unpack window                          1
unpack loop and shifter (U1, U2)                        2
decoder (D1, D2)                                        2
W register and SRAM write                               2
total, against 22                                       17.20
======================================================  ============

Counted from the arrival of the word at the pins, one lane cycle earlier at
worst, the total is 18.48 cycles. The latency run measures 15.55 cycles. Later blocks of the flit follow at one per
cycle, and the latency is defined at the first (O3).

8.5 Partition port budgets
--------------------------

The partition budgets in ``func`` are derived from the top's as below.

===================================  ==========  =======  =======  =====================================================
Ports                                Clock       Max ps   Min ps   Derivation
===================================  ==========  =======  =======  =====================================================
``lane_*_valid``, ``_ctrl``,         lane a, b   in 640   in 0     top's 540 against the lane clock pin plus 100 of
``_data``                                                          top wiring from the die edge
``slot_free``, ``cfg_enable``        core        in 500   in 0     driven by top registers, leaving 413 ps inside
``stg_wr_*``                         core        out 300  out −60  drive the SRAM pins directly, setup and hold 50 ps
                                                                   plus 10% derate of the typical-only view, plus 8 ps
                                                                   of hold uncertainty
``core_rst_n``                       core        in 150   in 0     from the top's reset leaf beside the partition; the
                                                                   600 ps crossing into both lane domains counts from
                                                                   that register's edge, the delay from the mean core
                                                                   arrival (about 330 ps), so 150 ps leaves about
                                                                   100 ps inside the partition (S6)
``crd_flit``, ``crd_slot``,          core        out 720  out 0    top's 520 plus 200 of top wiring to the notch pins
``crd_link_up``                                                    of ports 0 to 2, the farthest (S7)
``sts_*``                            core        out 500  out 0    registered at the top
``scan_in``, ``scan_out``            scan        2000     0        ``shift`` only
===================================  ==========  =======  =======  =====================================================

The lane budgets hold against the lane clock pin of the partition, like the
top's, and not against the mean register arrival (S3 of the Dassie-CE Design
Review). The SRAM input hold under skew (S4) is met by clocking the 64 SRAM
clock pins no later than the W registers and at most 50 ps earlier, which the
top's clock tree must keep.

8.6 IR drop
-----------

The static IR drop limit of 2.5% per rail is shared out as 1.0% within the
partition and 1.5% at the top, because the drops add for a cell inside a
partition. The top takes the larger share. Its mesh carries the current of all
eight partitions and of the 32 SRAMs (2.5 mW each at full rate, 80 mW in all)
across the L, while the partition grid spans only 120 um by 60 um from its M6
pins. The drops are computed from the activity of the sustained workload.

8.7 Utilization and outline
---------------------------

The outline is derived from the synthesized and scanned cell areas. The
partition's core is sized so that its cells, every flop counted at its scan
twin's size, fill 58% of it at a height of half its width, on the site grid,
with a margin of 1.08 um on every side. The top counts its own cells, the 32
SRAMs (280.9 um\ :sup:`2` each, 8,989 um\ :sup:`2` in all) and the eight
partition outlines over the core area of the L, which is sized for 52%. The
long leg is as tall as the partition stack and as wide as a partition, its
SRAM pairs and the spine, and the short leg takes the rest.

The RTL is frozen at the RTL of run top-place-5, and with it the outline.
Later RTL changes need a reason from a report, a review or a failing test.
One such change followed. The sign-off run of the routed top of top-route-4
read its worst setup slack (−54.0 ps at the slow corner) from
``fab1_ready`` into the enable of channel 1's output clock gate, which took
its clock a subtree of about 200 ps ahead of the 302 flops behind it. The
output register now has a clock gate for every 38 bits (run rtl-ready-1).
Its function is unchanged: the bench passes with the same figures, and a
SAT proof finds the sliced register equal to the single-gate one, bit for
bit, with each clock gate modelled as a load enable. The repairs of run
rtl-repairs-1 keep the outline, and the partition's cells (5,444.0
um\ :sup:`2` at scan size, 10,251 flops) fill 58.8% of its core.
The frozen figures are listed below.

=====================================  =================================================
Figure                                 Value
=====================================  =================================================
partition cell area at scan size       5,370.8 um\ :sup:`2` (10,216 flops)
partition core                         136.134 um × 68.040 um, 58.0% utilized
partition outline                      138.294 um × 70.200 um, 9,708.2 um\ :sup:`2`
L vertices (um)                        (0, 0), (430.056, 0), (430.056, 200.07),
                                       (220.536, 200.07), (220.536, 648.0), (0, 648.0)
L area                                 184,826.0 um\ :sup:`2` (core 180,187 um\ :sup:`2`)
L bounding box                         430.056 um × 648.0 um, 278,676.3 um\ :sup:`2`
top utilization over the L             52.5%
=====================================  =================================================

9 Protocol model results
========================

The two Murphi models of ``model/murphi`` cover the protocol at the smallest
sizes at which requests collide. One models the messages between the
transmitter, the ports, the top and software, and the other the row-valid and
drain pipeline cycle by cycle. Both pass (1,661,331 and 237,182 states). The
models, their sizes and what they leave out are described in Dassie-CE
Protocol Model Checking. Three counterexamples found on the way set the rules
below, which the RTL follows.

==========================================  =============================================
Counterexample                              Rule
==========================================  =============================================
credit returned before the staging write    A flit's credit leaves with its last staging
                                            write (W stage), never at unpack.
link up again before the sender saw the     ``crd<p>_link_up`` stays low at least 64 core
fall                                        cycles after it falls.
beat tag read at the output stage           Every beat carries the copy ID and chunk index
                                            captured at issue.
==========================================  =============================================

10 Verification plan
====================

The self-checking testbench in ``tb/`` is written from the Dassie-CE
Interface and runs against the Python reference model in ``model/``. Its runs
are listed below with the review findings that each covers.

==================  ==========================================================  ==================
Run                 What it shows                                               Findings
==================  ==========================================================  ==================
``workload``        sustained traffic at full lane rate, mean expansion 1.25    O5, S2
                    on every pair, prints ``FIGURE port_gbps``, gives the
                    activity for power
``latency``         contention-free flits, prints ``FIGURE latency_cycles``     O3, B4
``deskew``          largest skew (EB_DEPTH − 4 words) with ±300 ppm on every    E4, R5, S1
                    lane, no error and every beat correct
``lane_reset``      one lane reset alone in mid-traffic, relock, an access      E2, R2, R5
                    right after
``core_reset``      core reset with fabric ready low, AHB during and right      E3, E5, S9
                    after, a register write with the core reset swept over
                    each of its cycles (bounded end, ERROR form, reset value
                    after the release), transmitter credits restarted
``hclk_reset``      ``hresetn`` alone in mid-traffic, copies continue,          none
                    access right after
``reset_min``       every reset at its minimum length, alone and together,      E2, E3
                    from a random start state and in each cycle of a crossing,
                    lane resets in mid-flit on every port, then lock, link,
                    error counts, a chunk and credits checked on every port
``crc_abort``       CRC errors, malformed codes, abort, slot release and slot   E1, R1, R4
                    reuse, then aborts and releases at random edges on every
                    channel under a fabric that waits for valid, with the
                    skid's beats alternating between two copies, and a
                    deadlock check
``ready_random``    random fabric ready and a fabric that waits for valid,      O1, R3
                    every beat exactly once, and ``fab<c>_valid`` at every
                    edge against a model of the output register and skid
                    (section 3.2) at 30 to 75% ready
``incompressible``  RAW and continued codes, simultaneous write and drain of    O2, O4
                    different rows
``registers``       every register over AHB-Lite, illegal sizes, unmapped       B2, model
                    addresses and the protocol models' counterexamples          counterexamples
``scan_clock``      ``scan_mode`` high with the functional clocks stopped,      none
                    every port links and delivers a chunk on ``scan_clk``
``marker_pairs``    lane resets of 1.8 to 3 us and of 16 cycles at the other    none
                    lane's marker, a lone marker on one lane and a skewed
                    power-up, each link up on a true pair, then a copy with
                    no new error
``crc_last_flit``   last flit of a chunk dropped for its CRC after a flit       none
                    ending inside a RAW, every credit back within 300 cycles
``cut_flit``        flit cut by a marker pair inside a continued RAW, no row    none
                    written from the next flit, recovery after a link restart
``uneven_pairs``    sustained workload with each pair split 4.0 and 1.0,        O5
                    1.6 and 3.4, 3.0 and 2.0, 2.2 and 2.8 blocks per flit,
                    every port at 106.0 Gb/s or more
==================  ==========================================================  ==================

The design check allows twelve runs, so a plusarg may name several runs
separated by commas, which run in turn with every reset asserted between
them. ``workload`` and ``uneven_pairs`` share one, and ``FIGURE port_gbps``
is the lowest port over both. ``crc_abort`` is followed by ``deskew`` on
stimulus seed 2 (``+seed=2``), a second draw of lane offsets and clock
phases for its overflow step.

Sign-off covers B1, B3 and B5 with flat timing, the skew script, the floorplan
check and the global route. Findings S3 to S8 are covered at sign-off of the
two levels and by flat timing across them.

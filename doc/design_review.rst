.. -----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and the specification
.. -----------------------------------------------------------------------------

===============================================
Dassie-CE Receive Copy Engine: Design Review
===============================================

1 Method
========

The plan of Dassie-CE was reviewed before design work, by reading and
arithmetic, against the requirements alone. Concrete cases were worked through
it step by step: area and pin counts against the floorplan, timing budgets
across the boundary between the levels and across corners, the clock and power
plans, and the hazards of the design itself. Only faults that a failing case
shows are listed. Each row gives the case, its severity, the fix or the reason
for none, and the test or run that covers it. The runs are those of the
verification plan in the Dassie-CE Specification, section 10.

2 Plan review
=============

2.1 Ordinary operation
----------------------

The findings on ordinary operation are listed below. Each is fixed in the plan.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by       |
+=====+==============================================+==========+============================================+==================+
| O1  | With ready registered at the pin,            | high     | The output register advances on ready from | ready_random     |
|     | ``fab1_ready`` high in cycle 9 and low in    |          | the pin through its clock gate enable, and |                  |
|     | cycle 10 lets beat B leave unaccepted while  |          | the registered copy only stalls the        |                  |
|     | beat C is written twice, so a copy can       |          | upstream stages. A beat is accepted only   |                  |
|     | complete one beat early.                     |          | on valid and ready at one edge.            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| O2  | If codes cannot span flits, an               | high     | A code may continue into the next flit of  | incompressible   |
|     | incompressible chunk leaves 5 of 14 code     |          | the same chunk. The header gives the row   |                  |
|     | words as PAD. The port then moves 32 bytes   |          | of the first whole code and the            |                  |
|     | per flit while the rate figure still reads   |          | continuation count, and the unpack window  |                  |
|     | about 106 Gb/s.                              |          | spans two flits.                           |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| O3  | A flit of seven ZERO codes writes its        | medium   | The latency is defined once, to the first  | latency          |
|     | seventh block at 22.6 cycles, so a latency   |          | staging write of the flit. Later blocks    |                  |
|     | taken at every write would fail the bound of |          | follow at one per cycle, and the flit      |                  |
|     | 22.                                          |          | depth is derived from the release time.    |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| O4  | The kit's model of ``fakeregfile_128x64`` is | medium   | A two-port model with the pins of the      | incompressible,  |
|     | single-ported, has other pins and ORs its    |          | Liberty view, masked overwrite and output  | gate simulation  |
|     | writes, so a write of row 37 and a read of   |          | held while ``ren_in`` is low, named in     |                  |
|     | row 12 in one cycle cannot be simulated.     |          | both configurations.                       |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| O5  | Ports 0 and 1 at an expansion of 1.5 and the | low      | The bound of 1.28 is stated per channel    | workload         |
|     | others at 1.2 average 1.275, yet channel 0   |          | pair, and the workload runs 1.25 on every  |                  |
|     | needs 300 bits per cycle against 256.        |          | pair.                                      |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+

2.2 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are listed below. Each is fixed
in the plan.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by       |
+=====+==============================================+==========+============================================+==================+
| E1  | A flit of rows 74 and 75 fails its CRC. Slot | high     | Dropped flits are counted and flagged.     | crc_abort        |
|     | 2 stops at 30 issued rows and never frees,   |          | Software aborts the copy, which frees its  |                  |
|     | the copy never completes, and four such      |          | slots in every port, and a per-port        |                  |
|     | errors stop the port.                        |          | release register frees any other slot.     |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| E2  | ``lane0_rst_n`` alone takes the write        | high     | Each buffer side is also held by the other | lane_reset,      |
|     | pointer from Gray 11111 to 00000 while the   |          | side's synchronized reset, neither uses    | core_reset,      |
|     | read side runs on, so stale words are paired |          | the other's pointer until both are out,    | reset_min        |
|     | with live ones. A core reset alone is the    |          | and the port relocks on the next marker    |                  |
|     | mirror case.                                 |          | pair.                                      |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| E3  | A core reset while ``fab3_ready`` is low     | high     | The clock gate wrapper runs its clock      | core_reset,      |
|     | leaves the gated drain stages unreset, and   |          | while its domain's reset is asserted.      | four-state reset |
|     | after release their old beats are counted    |          |                                            | simulation       |
|     | against cleared copy IDs.                    |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| E4  | At a skew of ``EB_DEPTH`` − 4 with lane a at | medium   | The read is taken in the cycle in which    | deskew, Gray bus |
|     | +300 ppm, a read four core cycles after the  |          | the second synchronizer stage presents the | bound at         |
|     | pointer arrives misses the 4817 ps before    |          | pointer, and the write side never stalls.  | sign-off         |
|     | the entry is rewritten, by 288 ps.           |          | The margin is 651 ps (specification,       |                  |
|     |                                              |          | section 8.2).                              |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| E5  | An AHB read during a held core reset waits   | medium   | The core reset is synchronized into hclk,  | core_reset       |
|     | for an acknowledge that never comes and      |          | and the slave answers core-domain accesses |                  |
|     | stalls the whole bus.                        |          | with ERROR while it is asserted.           |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+

2.3 Budgets
-----------

The findings on the budgets are listed below. Each is fixed in the plan.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by       |
+=====+==============================================+==========+============================================+==================+
| B1  | Balancing the trunk at the partition pins    | high     | The trunk is balanced at the registers     | flat timing,     |
|     | leaves the partition's mux, clock gate and   |          | with the partition's pin-to-register       | skew script      |
|     | two or three buffer levels, at least 140 ps, |          | latency from its view. 250 ps of the 600   |                  |
|     | as skew against the top's registers and      |          | ps is the partition's, the 64 SRAM clock   |                  |
|     | SRAMs, over the limit of 100 ps.             |          | pins are counted, and SRAM input hold goes |                  |
|     |                                              |          | into the ``stg_wr_*`` budget.              |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| B2  | ``irq`` from the core-domain register file,  | medium   | The interrupt is synchronized into hclk in | sign-off         |
|     | timed as an hclk output, sees a 94 ps        |          | the AHB slave and listed among the         | crossings and    |
|     | launch-to-capture gap and fails setup by     |          | crossings.                                 | timing,          |
|     | about 690 ps with no synchronizer.           |          |                                            | registers        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| B3  | Ports 0 and 1 lie beside the short leg, so   | medium   | Their pins go on the north edge of the     | floorplan check  |
|     | their credit pins have no notch edge and     |          | short leg next to the inner corner, with a | in CI, credit    |
|     | their routes meet the turn of the spine and  |          | corridor kept north of the turn of the     | port timing      |
|     | the clock entry at the corner.               |          | spine.                                     |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| B4  | The latency table counts two lane registers  | low      | The table is recounted (specification,     | latency          |
|     | where there are three and leaves out the 600 |          | section 8.4) and the flit depth is derived |                  |
|     | ps Gray bus, so the total is about 17.4      |          | from the corrected figure.                 |                  |
|     | cycles and not 16.6.                         |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| B5  | The east run of the spine along the short    | low      | The east run uses M4 and M6, with the      | top global route |
|     | leg was given M5 and M7, which are vertical, |          | layer change at the corner placed clear of | congestion map   |
|     | for about 1,130 wires.                       |          | the credit corridor.                       |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+

3 Second review
===============

The plan with the fixes of section 2 was reviewed again for the hazards of the
link and drain protocols. The five cases found are listed below, each fixed in
the plan.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by       |
+=====+==============================================+==========+============================================+==================+
| R1  | Flit k+1 is dropped for its CRC. A code      | high     | Fixed in the plan. The next stored flit    | crc_abort        |
|     | begun at the end of flit k then takes the    |          | carries a lost flag, and the decoder       |                  |
|     | continuation words of flit k+2, which belong |          | discards the unfinished code without       |                  |
|     | to another code, and writes wrong rows.      |          | writing its remaining rows, skips the      |                  |
|     |                                              |          | continuation words and resumes at the      |                  |
|     |                                              |          | first whole code.                          |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| R2  | Flits lost during a lane reset or a loss of  | high     | Fixed in the plan with ``crd_link_up``.    | lane_reset       |
|     | lock never return their credits. After eight |          | When it falls both sides drop their flit   |                  |
|     | such losses the transmitter holds none and   |          | credit state, and when it rises both       |                  |
|     | the port hangs.                              |          | restart from 8 credits.                    |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| R3  | A fabric that waits for valid before it      | high     | Fixed in the plan. The upstream stall is   | ready_random     |
|     | raises ready meets a drain that stalls on a  |          | taken from the occupancy of the output     |                  |
|     | registered ready. With ready low and the     |          | register and the skid, never from a        |                  |
|     | output register empty, nothing moves again.  |          | registered ready alone.                    |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| R4  | ABORT frees a slot while rows of the aborted | high     | Fixed in the plan. Software first stops    | crc_abort        |
|     | copy are still in flight, and those rows     |          | the sender and waits for every flit credit |                  |
|     | land in the slot after the transmitter has   |          | or a link loss. Rows of an aborted copy    |                  |
|     | given it to a new chunk.                     |          | are discarded on arrival and in the spine, |                  |
|     |                                              |          | and busy stays set until none remain.      |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| R5  | After a relock the receiver cannot find the  | medium   | Fixed in the plan. Markers are sent only   | lane_reset,      |
|     | flit boundary, because a marker can fall     |          | between flits, each aligned marker pair    | deskew           |
|     | inside a flit and the beat count then starts |          | resets the beat count and the link rises   |                  |
|     | mid-flit.                                    |          | only at an aligned pair.                   |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+

4 Review of the specification
=============================

The specification was reviewed in the same way once it was written. The
faults found are listed below. Finding S10 stands open, and the fixes of
S3, S4 and S6 to S8 are constraints that the flow must carry.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by       |
+=====+==============================================+==========+============================================+==================+
| S1  | ``EB_DEPTH`` 16, lane a at +300 ppm leading  | high     | The overflow is flagged only at a          | deskew           |
|     | lane b by 12 words plus 742 ps of drift.     |          | write-side occupancy of ``EB_DEPTH`` + 6,  |                  |
|     | Entry k of lane a is read 18.62 ns after its |          | against at most 18.96 seen at the largest  |                  |
|     | write, and the read pointer reaches the      |          | skew. A smaller overrun rewrites an unread |                  |
|     | write side's check 4.21 ns later. The write  |          | word and its flit fails the CRC.           |                  |
|     | of entry k+16 comes at 19.27 ns, so a full   |          |                                            |                  |
|     | check at ``EB_DEPTH`` flags an overflow and  |          |                                            |                  |
|     | drops the lock although no unread word would |          |                                            |                  |
|     | be rewritten. Such a check limits the skew   |          |                                            |                  |
|     | to 9.0 words.                                |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S2  | A chunk of zeros is one flit with a ZRUN of  | medium   | Fixed. ``FLIT_CREDITS`` = 11, a flit FIFO  | workload, with   |
|     | 32, which holds the window about 33 cycles.  |          | of 9 entries (1,536 more flops a port),    | ZRUN of 32       |
|     | With the fixed loop of 21.15 cycles it needs |          | absorbs one such flit.                     |                  |
|     | 10.4 flit times of credit, so with 8 the     |          |                                            |                  |
|     | transmitter stalls about 13 cycles behind    |          |                                            |                  |
|     | it. A pair carrying zero and RAW chunks in   |          |                                            |                  |
|     | the ratio 0.7 to 1 (mean 1.25) loses about   |          |                                            |                  |
|     | 8% of its link rate, below 106.0 Gb/s.       |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S3  | The partition's lane budget has a minimum    | high     | The partition's lane budgets are stated    | sign-off timing  |
|     | input delay of 0 counted from the mean       |          | against the lane clock pin, so that the    | of both levels,  |
|     | register arrival, so the partition closes    |          | partition itself adds the hold delay or    | flat timing      |
|     | hold with its lane tree insertion hidden. At |          | keeps its L1 clock short.                  |                  |
|     | the top the budget is 0 against the lane     |          |                                            |                  |
|     | clock pin, new data reaches the L1 flops     |          |                                            |                  |
|     | about one insertion (up to 350 ps) before    |          |                                            |                  |
|     | their clock edge, and hold fails at all      |          |                                            |                  |
|     | 2,112 lane data inputs.                      |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S4  | The ``stg_wr_*`` minimum output delay of −60 | medium   | The trunk places the 64 SRAM clock pins no | skew script, top |
|     | ps covers the SRAM's 55 ps hold and 8 ps of  |          | later than the W registers of their port,  | hold timing      |
|     | uncertainty only when the SRAM clock pin and |          | and at most 50 ps earlier. The setup       |                  |
|     | the W register see the same edge. With the   |          | budget of 300 ps carries those 50 ps, and  |                  |
|     | SRAM clock 100 ps later, which the skew      |          | the skew script checks the sign.           |                  |
|     | limit allows, data must hold 163 ps, and     |          |                                            |                  |
|     | about 2,100 nets at the top need some 100 ps |          |                                            |                  |
|     | of hold delay each.                          |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S5  | The read of the elastic buffer storage, 65   | medium   | The path is bounded by ``set_max_delay``   | sign-off         |
|     | bits by 16 entries per lane into the         |          | ``-ignore_clock_latency`` of 941 ps with a | crossings and    |
|     | core-domain C1 register, is a lane-to-core   |          | hold false path. The pointer handshake     | timing           |
|     | path that the crossing list leaves out. With |          | leaves at least two core cycles.           |                  |
|     | no clock groups it is timed at the nearest   |          |                                            |                  |
|     | edges of 1204.3 and 941.17 ps and fails, and |          |                                            |                  |
|     | a false path would leave it unbounded.       |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S6  | The partition uses ``core_rst_n`` directly   | medium   | ``core_rst_n`` is budgeted like            | flow check in    |
|     | as a synchronous reset, but its budgets give |          | ``slot_free`` (input 500 ps, minimum 0)    | CI, sign-off     |
|     | the pin none. The flow fails on the          |          | and timed at both levels, with its fanout  | timing,          |
|     | unconstrained input, and a false path would  |          | buffered inside the partition.             | reset_min        |
|     | let the partitions and the top leave reset   |          |                                            |                  |
|     | in different cycles, which reopens E2 and    |          |                                            |                  |
|     | E3.                                          |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S7  | The credit budget allows 100 ps of top       | low      | The partition's credit output budget       | top timing of    |
|     | wiring, but the credit pins of ports 0 and 1 |          | becomes 720 ps. Its credit outputs leave   | the credit ports |
|     | sit on the north edge of the short leg at    |          | registers directly and need less than 150  |                  |
|     | least 220 um from the partitions, which      |          | ps.                                        |                  |
|     | takes about 155 ps on M6 and M7 and 205 ps   |          |                                            |                  |
|     | on M4 and M5 with repeaters at SS.           |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S8  | ``crd<p>_link_up`` has no budget in the      | low      | The top SDC gives ``crd<p>_link_up`` an    | flow check in    |
|     | specification's limits, which cover only the |          | output delay of 520 ps like the other      | CI, sign-off     |
|     | flit and slot credit pins, so an SDC written |          | credit pins.                               | timing           |
|     | from the limits leaves eight outputs         |          |                                            |                  |
|     | unconstrained and the flow check fails.      |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S9  | A core reset while port 3 holds slots 0 and  | medium   | The transmitter's slot and flit credits    | core_reset       |
|     | 2 frees them at the top without a slot       |          | are reset together with ``core_rst_n``, as |                  |
|     | credit. The transmitter still counts them as |          | the Dassie-CE Interface requires in        |                  |
|     | allocated, and after a second such reset it  |          | section 8.3.                               |                  |
|     | may hold none, so the port stops.            |          |                                            |                  |
|     | ``crd_link_up`` also falls for lane events,  |          |                                            |                  |
|     | so the transmitter cannot detect the core    |          |                                            |                  |
|     | reset from it.                               |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| S10 | Both lanes lose the same word of a beat. The | low      | None in hardware, because the case needs   | not covered by a |
|     | port then joins beats of two flits, drops    |          | equal losses on both lanes and a loss on   | run              |
|     | them for their CRC with a credit each, and   |          | one lane is a deskew error that restarts   |                  |
|     | meets the next marker pair with a partial    |          | the credits. Software restarts the link    |                  |
|     | flit, which it discards without a credit.    |          | with PORT_CONTROL.                         |                  |
|     | The link stays up one credit short, and      |          |                                            |                  |
|     | eight such events leave the transmitter      |          |                                            |                  |
|     | none.                                        |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+

The other cases worked showed no fault. The 1,088 lane pins fit the west edge
at 0.53 um each and the 1,370 pins of the short leg's east end fit 200 um. Two
pairs of SRAMs (8.36 um by 33.6 um) fit the 72 um pitch of the stack. The spine
takes 41% of the M5 and M7 tracks east of the partitions. The elastic buffer
keeps 651 ps of margin, the recounted latency is 16.2 cycles against 22, and
the reset lengths are at least twice their longest chains.

5 Fresh review of the specification
===================================

The Dassie-CE Specification, the Dassie-CE Interface and the protocol model
results were reviewed once more, by reading and arithmetic, against the
requirements alone. The faults found are listed below, with the case that
shows each. None of the fixes is applied yet.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by       |
+=====+==============================================+==========+============================================+==================+
| F1  | The top times ``crd<p>_*`` and ``fab<c>_*``  | high     | Proposed: state the reference edge of the  | top sign-off     |
|     | against the ``core_clk`` pin, so a credit    |          | top core budgets. If the transmitter and   | timing of the    |
|     | output must settle by 941.2 − 28.2 − 520 =   |          | the fabric capture on ``core_clk`` through | output ports,    |
|     | 393 ps after the pin edge and a fabric       |          | trees of the same insertion, the top SDC   | flat timing      |
|     | output by 538 ps. Section 8.5 derives the    |          | gives that insertion to the external clock |                  |
|     | partition credit budget as the top's 520 ps  |          | as source latency, with the reason         |                  |
|     | plus wiring and leaves out the trunk latency |          | written. Otherwise the credit outputs are  |                  |
|     | to the partition pin, planned at 350 ps. A   |          | registered again at the notch on an early  |                  |
|     | port 5 partition that meets its own 620 ps   |          | branch of the trunk with a written         |                  |
|     | budget puts ``crd5_flit`` on its pin at 643  |          | exception, one cycle is added to the loop  |                  |
|     | ps (350 ps of trunk and 293 ps of its own)   |          | of section 8.3, and the fabric output      |                  |
|     | and on the top pin at 743 ps, which misses   |          | registers are held under about 470 ps of   |                  |
|     | by the whole trunk latency. The fabric       |          | insertion.                                 |                  |
|     | output registers are kept within 100 ps of   |          |                                            |                  |
|     | partition registers planned at up to 600 ps, |          |                                            |                  |
|     | which leaves at most 38 ps of the 538 ps for |          |                                            |                  |
|     | clock-to-output and wiring.                  |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F2  | Rule 4.2 of the Dassie-CE Protocol Model     | high     | Proposed: the port holds                   | lane_reset,      |
|     | Checking is not in the specification, which  |          | ``crd<p>_link_up`` low for at least 32     | registers (model |
|     | gives neither a minimum low time of          |          | core cycles after every fall and aligns    | case 2 and a     |
|     | ``crd<p>_link_up`` nor a reaction time of    |          | only on a marker pair that arrives after   | PORT_CONTROL     |
|     | the transmitter. Software restarts port 2 by |          | that time. The Dassie-CE Interface,        | restart)         |
|     | writing PORT_CONTROL 0 and then 1, so the    |          | section 8.2, states the transmitter's      |                  |
|     | enable is 0 in the core for one AHB write,   |          | reaction to a fall as at most 4 word       |                  |
|     | roughly 5 to 27 core cycles. The link falls  |          | times. The 32 cycles cover the 8 cycles of |                  |
|     | within 8 cycles and may rise at the first    |          | the fall, that reaction, one flit in       |                  |
|     | aligned marker pair after the enable         |          | flight and the receive path to the deskew  |                  |
|     | returns. A transmitter that takes 4 word     |          | (24.4 cycles in all). The model results    |                  |
|     | times (5.1 cycles) to act on the fall, as it |          | and rules are entered in section 9.        |                  |
|     | does for a credit, has sent a flit with an   |          |                                            |                  |
|     | old credit right behind that pair. The port  |          |                                            |                  |
|     | takes the flit and credits it after the      |          |                                            |                  |
|     | restart at 11, so the transmitter holds 12   |          |                                            |                  |
|     | credits for 11 entries (counterexample 3.2). |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F3  | The Dassie-CE Interface, section 12.3, step  | high     | Proposed: step 2 waits for all             | crc_abort,       |
|     | 2, waits until the transmitter holds all 8   |          | FLIT_CREDITS (11) credits, and the count   | registers (model |
|     | flit credits, but FLIT_CREDITS is 11.        |          | is given once, by name.                    | case 1)          |
|     | Software that follows it writes ABORT with   |          |                                            |                  |
|     | up to 3 flits of the copy still stored. Busy |          |                                            |                  |
|     | clears once the tagged slots are freed, and  |          |                                            |                  |
|     | the staging writes of those flits then land  |          |                                            |                  |
|     | in a freed slot. They tag it with the        |          |                                            |                  |
|     | aborted copy or write into the chunk that    |          |                                            |                  |
|     | the transmitter puts there next              |          |                                            |                  |
|     | (counterexample 3.1).                        |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F4  | The sender of copy 6 on port 1 is stopped    | high     | Proposed: the transmitter stops a copy     | crc_abort, with  |
|     | (Interface, section 12.3, step 1) after flit |          | only after a flit that ends without a      | the stop after a |
|     | k of a RAW chunk, whose word 10 starts a     |          | continuing code (Interface, sections 4.2   | continuing flit  |
|     | 9-word code that needs 4 words of flit k+1.  |          | and 12.3). Step 2 takes the link down with |                  |
|     | Flit k stays at the head of the unpack       |          | PORT_CONTROL when a credit is still out    |                  |
|     | window and its credit never returns, so step |          | after 300 cycles.                          |                  |
|     | 2 waits forever with the link up. The        |          |                                            |                  |
|     | transmitter holds 10 credits, so the         |          |                                            |                  |
|     | 300-cycle restart rule does not apply, and   |          |                                            |                  |
|     | the promise of section 8.1 that every credit |          |                                            |                  |
|     | is back within 300 cycles fails. No other    |          |                                            |                  |
|     | copy can use the port either, because        |          |                                            |                  |
|     | section 7.2 allows other chunks only after a |          |                                            |                  |
|     | flit that ends without a continuing code.    |          |                                            |                  |
|     | The message model leaves out codes that span |          |                                            |                  |
|     | flits, so it cannot show this.               |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F5  | Section 8.3 counts the flit credit loop with | medium   | Proposed: the loop of section 8.3 includes | workload at the  |
|     | no lane skew, and takes ``crd_flit`` 2       |          | the largest skew and the W-stage credit.   | largest skew,    |
|     | cycles after the release, although section   |          | FLIT_CREDITS then follows EB_DEPTH and is  | with ZRUN of 32  |
|     | 2.1 and model rule 4.1 return it in the W    |          | 15 at 16 (a flit FIFO of 13 entries, 2,048 |                  |
|     | stage, 4 edges after the last U1 step. At    |          | more flops a port), 14 at 12 and 17 at 24. |                  |
|     | the largest skew (12 words and 742 ps, 16.14 |          | The Dassie-CE Interface, section 8.1,      |                  |
|     | cycles) a ZRUN of 32 needs (21.15 + 2 +      |          | places the credit at the staging write of  |                  |
|     | 16.14 + 33) / 5.118 = 14.1 flit times of     |          | the last block.                            |                  |
|     | credit, so 15 credits, while 11 cover 56.3   |          |                                            |                  |
|     | cycles. The transmitter stalls about 16      |          |                                            |                  |
|     | cycles behind each such flit, and the zero   |          |                                            |                  |
|     | and RAW mix of S2 loses about 9% of its link |          |                                            |                  |
|     | rate (about 96 Gb/s against 106.0).          |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F6  | The lanes are read only once both are locked | medium   | Proposed: a lock loss on a lane resets the | lane_reset,      |
|     | (Interface, section 4.4), and nothing says   |          | pointers of its buffer through the same    | deskew           |
|     | how an overflowed buffer is emptied. With    |          | two-sided hold as a lane reset, or the     |                  |
|     | ``lane0_rst_n`` held for its 16 cycles, the  |          | read side discards the words of a locked   |                  |
|     | deskew of port 0 is held for about 18 words, |          | lane while the port is not aligned. The    |                  |
|     | and lane 0 then waits up to 1,027 words for  |          | lane_reset run holds the reset long enough |                  |
|     | its first marker. Lane 1 is not read         |          | for the other lane to overflow.            |                  |
|     | meanwhile, so its write-side occupancy       |          |                                            |                  |
|     | passes EB_DEPTH + 6 = 22 about 16 words      |          |                                            |                  |
|     | after the reads stop, even from the 6.3 it   |          |                                            |                  |
|     | sees at zero skew, and lane 1 drops its      |          |                                            |                  |
|     | lock. Its pointers still differ by 22, so    |          |                                            |                  |
|     | its first write after it relocks flags an    |          |                                            |                  |
|     | overflow again, and the link never rises,    |          |                                            |                  |
|     | against the 2,100 word times of section      |          |                                            |                  |
|     | 13.2.                                        |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F7  | A beat of an aborted copy that is already    | medium   | Proposed: the Interface stands (the beat   | crc_abort,       |
|     | presented is counted when accepted by the    |          | is counted and can set done), and rule 4.7 | registers (model |
|     | Dassie-CE Interface, sections 10, 12.1 and   |          | and directed case 7 are corrected to       | case 7)          |
|     | 14, but model rule 4.7 and directed case 7   |          | match.                                     |                  |
|     | say it is not counted. Copy 4, one chunk     |          |                                            |                  |
|     | long, has 31 beats accepted and beat 32      |          |                                            |                  |
|     | presented with ``fab1_ready`` low when ABORT |          |                                            |                  |
|     | is written. When ready rises, COPY_STATUS    |          |                                            |                  |
|     | reads 32 and done by the Interface, or 31    |          |                                            |                  |
|     | and not done by the model case, so a         |          |                                            |                  |
|     | testbench written from one fails on the      |          |                                            |                  |
|     | other.                                       |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F8  | B2 puts the ``irq`` synchronizer in the AHB  | low      | Proposed: the ``irq`` synchronizer is      | hclk_reset       |
|     | slave, which ``hresetn`` clears              |          | cleared by the ``hclk`` view of            |                  |
|     | (specification, section 6.1, and Interface,  |          | ``core_rst_n`` and not by ``hresetn``, and |                  |
|     | section 13.1), but the Dassie-CE Interface,  |          | section 6.1 says so.                       |                  |
|     | section 13.2, says that ``irq`` keeps        |          |                                            |                  |
|     | showing its state during ``hresetn``. With   |          |                                            |                  |
|     | copy 2 done and enabled, a 16-cycle          |          |                                            |                  |
|     | ``hresetn`` pulse takes ``irq`` low for      |          |                                            |                  |
|     | about 18 ``hclk`` cycles.                    |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F9  | Section 5.3 does not say that the interrupt  | low      | Proposed: ``irq`` is registered in the     | sign-off         |
|     | crossing starts at a register. If ``irq`` is |          | core domain before the crossing. It then   | crossings,       |
|     | the OR of the IRQ_STATUS and IRQ_ENABLE bits |          | follows within 941 + 1600 + 3200 = 5741    | registers        |
|     | taken straight into the ``hclk``             |          | ps, still under the 4 ``hclk`` cycles of   |                  |
|     | synchronizer, copy 3 done at the edge at     |          | section 10.                                |                  |
|     | which an IRQ_ENABLE write clears bit 3 makes |          |                                            |                  |
|     | a glitch at the gate, because status rises   |          |                                            |                  |
|     | before enable falls. An ``hclk`` edge inside |          |                                            |                  |
|     | it raises ``irq`` for one cycle, although    |          |                                            |                  |
|     | status and enable never share a bit          |          |                                            |                  |
|     | (Interface, section 14).                     |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+
| F10 | The Dassie-CE Interface, section 13.1,       | low      | Proposed: a lane held in its own reset     | reset_min        |
|     | requires the clocks of every domain that a   |          | needs no clock during a core reset,        |                  |
|     | reset clears to run while it is held, and    |          | because its write side is already held and |                  |
|     | ``core_rst_n`` clears the write side of all  |          | its copy of the core reset is released     |                  |
|     | 16 lanes. At power-on, with the PHY of port  |          | within the 16 cycles that the lane reset   |                  |
|     | 5 not yet trained, ``lane10_clk`` is stopped |          | needs after the clock starts. reset_min    |                  |
|     | and ``lane10_rst_n`` is held, so no legal    |          | adds a core reset with one lane clock      |                  |
|     | core reset exists until every link has a     |          | stopped.                                   |                  |
|     | clock.                                       |          |                                            |                  |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------+

The derivations below were recomputed and found correct. The rates of section
8.1 (53.125 and 106.25 Gb/s, 100 bits per core cycle, 106.15 and 106.11 Gb/s
of flits, 5.12 core cycles a flit, the bounds of 1.28 and 2.56, and 0.976 and
0.999 beats per cycle) hold. The elastic buffer margin of 651 ps, the 4213 ps
seen by the write side, the 18.96 and 15.46 entries and the overflow threshold
hold for every depth from 12 to 24, and the middle of a reflected Gray code
wraps in one bit for any even length. The margin left after the clock trees
is about 200 ps and not 471 ps once the insertion difference between the two
lane trees (each up to 350 ps) is counted, which still passes. Idles that keep
the lanes in step move the skew by at most 742 ps beyond the larger of the two
marker pairs around them. The terms of the flit loop (3.84, 9.20 and 5.12 cycles) and the
credits of its table, the latency of 16.20 and 17.48 cycles, and the 413 ps
inside the partition for ``slot_free`` are right. The reset chains give 1.8,
2.7 and 8.6 ns. The ``core_rst_n`` chain is 8.3 ns and not 7.6 ns with the
1600 ps bound of section 5.3, which 15.1 ns still covers, and the responses of
the Interface, section 13.3, follow from it. The outline of 140,000
um\ :sup:`2`, the stack of 564 um, the 66,589 and 6,211 um\ :sup:`2` of
section 8.7, the 1,088 lane pins and about 1,369 pins at the east end, the
spine tracks of 41% and 16% and two SRAM pairs of 67.2 um in a 72 um pitch are
right. The three CRC values of the Interface, section 5.3, match CRC-32/BZIP2,
and the examples of its section 6.3 decode as stated. The −60 ps ``stg_wr_*``
hold budget is 3 ps less than the 55 ps and 8 ps that its derivation lists,
which is harmless because the tool applies the hold uncertainty itself.

5.1 Dispositions
----------------

The fixes taken for the findings of section 5 are listed below.

+------+------------------------------------------------------------------------------+
| ID   | Disposition                                                                  |
+======+==============================================================================+
| F1   | Fixed in the constraints. The top's port budgets count from the mean clock   |
|      | arrival at the launching and capturing registers (at_mean_arrival), not from |
|      | the core_clk pin, so the trunk latency is not charged to them.               |
+------+------------------------------------------------------------------------------+
| F2   | Fixed in the RTL. crd<p>_link_up stays low at least 64 core cycles after it  |
|      | falls (Interface, section 8.2).                                              |
+------+------------------------------------------------------------------------------+
| F3   | Fixed in the Interface, section 12.3. Software waits for all 11 credits.     |
+------+------------------------------------------------------------------------------+
| F4   | Fixed in the Interface, section 12.3. The sender is stopped at the end of a  |
|      | chunk, whose last flit ends with PAD, so every credit returns.               |
+------+------------------------------------------------------------------------------+
| F5   | Accepted. Credits now return at the W stage, 4 cycles later. Steady traffic  |
|      | needs at most 8 of the 11 credits at the largest skew, so the loss is        |
|      | limited to ZRUN codes of more than about 20 blocks at a skew near 12 words,  |
|      | where the decoder is the limit anyway.                                       |
+------+------------------------------------------------------------------------------+
| F6   | Covered by the lane_reset run, which must show the link rising again after a |
|      | reset of one lane while the other keeps writing.                             |
+------+------------------------------------------------------------------------------+
| F7   | The Interface rule stands. A presented beat of an aborted copy is counted    |
|      | when it is accepted. The message model does not count it, and no property    |
|      | that it checks depends on that count, because a COPY_LEN write clears it.    |
+------+------------------------------------------------------------------------------+
| F8   | No change needed. The irq synchronizer has no reset, so irq keeps the core   |
|      | interrupt state during hresetn.                                              |
+------+------------------------------------------------------------------------------+
| F9   | No change needed. The crossing starts at a register of the core domain       |
|      | (irq_pending).                                                               |
+------+------------------------------------------------------------------------------+
| F10  | No change needed. The core reset enters each lane domain through a reset     |
|      | synchronizer that asserts without a clock. It holds the write side while the |
|      | lane clock is stopped, and the lane's registers take the reset in the two    |
|      | lane edges after the clock starts.                                           |
+------+------------------------------------------------------------------------------+

6 Findings from verification
============================

The cases below were found by the testbench and the protocol models after
the RTL was written. Each is listed with its state.

+------+------------------------------------------------+----------+--------------------------------------------+------------------+
| ID   | Failing case                                   | Severity | Fix or state                               | Covered by       |
+======+================================================+==========+============================================+==================+
| V1   | SLOT_RELEASE of a slot whose beat waits at a   | high     | The committed RTL passes the case, which   | crc_abort        |
|      | stalled fabric let a second, not yet presented |          | stays in crc_abort.                        |                  |
|      | beat of that slot through (crc_abort, on an    |          |                                            |                  |
|      | RTL snapshot before the first commit).         |          |                                            |                  |
+------+------------------------------------------------+----------+--------------------------------------------+------------------+
| V2   | A transmitter that stops inside a chunk leaves | medium   | Fixed in the Interface, sections 8.1 and   | crc_abort        |
|      | the credit of a flit whose last code continues |          | 12.3: the sender stops at the end of a     |                  |
|      | into an unsent flit.                           |          | chunk.                                     |                  |
+------+------------------------------------------------+----------+--------------------------------------------+------------------+
| V3   | With lane b of a port silent and no lead on    | medium   | Open. Listed as a possible design fault;   | none yet         |
|      | lane a, the link of ports 0 and 2 fell while   |          | no run covers it yet.                      |                  |
|      | PORT_STATUS showed both lanes locked and no    |          |                                            |                  |
|      | deskew count, which the Interface gives no     |          |                                            |                  |
|      | cause for.                                     |          |                                            |                  |
+------+------------------------------------------------+----------+--------------------------------------------+------------------+
| V4   | A lane b overflow step of the bench timed out  | low      | Open. The bench checks the overflow of     | deskew (lane a)  |
|      | with one link still up after 1000 ns.          |          | lane a on every port only.                 |                  |
+------+------------------------------------------------+----------+--------------------------------------------+------------------+

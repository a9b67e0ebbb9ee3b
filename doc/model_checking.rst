==========================================
Dassie-CE protocol model checking
==========================================

1 Models
========

The flit credit, slot and row-valid protocol is checked by two Murphi models
in ``model/murphi``. They are run by rumur, whose C output is compiled with
``cc -O2 -mcx16`` and run on two threads. ``make model`` (or
``make -C model/murphi``) builds both models from an empty folder under
``build/murphi/models`` and fails when a model reports an error, when rumur or
the compiler is missing, or when a run passes its limit of 300 s. The models
are not run in CI.

Both models check safety by assertions and invariants and check deadlock
freedom by a rumur liveness property: from every reachable state, a state can
be reached in which every copy is idle (done or aborted) and every slot is back
with the transmitter. Deadlock detection is set to stuck. Fields that carry no
meaning in a state (empty queue entries, tags of free slots, the current chunk
of an idle transmitter) are undefined, so that they do not multiply states.

1.1 Message model
-----------------

``dce_messages.m`` models the messages between the link transmitter, the port
partition, the top and software. The transmitter allocates a slot, sends the
chunk's flits against flit credits, stops on link down and restarts from full
credits on link up. The port stores good flits, drops flits with a bad CRC and
returns their credit, unpacks each flit into a staging write and returns its
credit. The top sets row-valid and the slot tag on the write, drains rows into
the spine, frees the slot at its last issued row and sends the slot credit back
through the partition. The fabric accepts beats and the completion counter
counts them. Software stops the sender, waits for every flit credit, writes
ABORT and releases any slot that the abort did not free. A lane reset takes
the link down and discards stored flits and decoder writes without credit.

The model is built at the sizes below.

========================  =====  =====================================
Parameter                 Value  Note
========================  =====  =====================================
Ports                     2      one shared drain channel
Slots per port            2
Copy IDs                  2      each reused after done or abort
Chunks per copy           1
Rows per chunk            2      one row per flit
Flit credits              2      flit buffer of 2
Decoder writes in flight  1
Spine beats in flight     1
Lane resets per run       1      on either port
CRC drops per run         1      on either port
========================  =====  =====================================

Every message that a state does not expect is an error: a flit credit beyond
the limit, a slot credit for a slot that was never freed, a link edge that
repeats, a staging write into a slot that the top does not own or that carries
another chunk's tag, a second write of a row, a drained row that was never
written, and a beat accepted twice. Ownership is held as a token per slot that
is with the transmitter (free), the top (allocated, filled and drained) or the
partition (slot credit on its way back). Reprogramming a copy asserts that none
of its flits, writes, tags, slots or beats remain, and done asserts that every
row was accepted.

The model leaves out codes that span flits and the ``lost`` flag, markers and
deskew (a link down is one event and the realignment one step), core reset and
``cfg_enable``, the AHB crossing and interrupts, and copies of more than one
chunk. The counts of lane resets and CRC drops are bounded to one each. With
them unbounded and deeper queues, the run reached 7.4 million states and its
liveness pass did not finish within the time limit.

1.2 Row-valid model
-------------------

``dce_rowvalid.m`` models the top's staging tables and drain pipeline one core
clock edge at a time. Each rule firing is one edge, with the staging write, the
drain's row choice and ``fab_ready`` as its inputs. The tables are the
row-valid bits, the slot tag and issued count, the ``slot_free`` output
register, the copy's aborted and busy bits and the completion count. The
pipeline is the read stage (SRAM output register), a skid of two entries and
the fabric output register. The drain issues only while the read stage and
skid together hold at most one beat, which is the occupancy stall. Software
and the sender act between edges: allocating a slot after its ``slot_free``
has been seen, writing ABORT, and releasing a leftover slot.

The model is built at the sizes below.

==================  =====
Parameter           Value
==================  =====
Ports               1
Slots               2
Rows per slot       2
Copy IDs            2
Skid entries        2
==================  =====

A staging write sets the row-valid bit at its edge. The drain chooses among the
bits as they were before the edge, so it never reads a row in the cycle in
which the row is written, and the model asserts this. At the last issued row
the slot is freed, its tag is cleared and ``slot_free`` is set for one cycle.
An abort frees every slot tagged with the copy while busy is set, discards
staging writes of the copy and drops its beats before they are presented.
Busy clears when no tag and no beat of the copy remain.

The drain's round robin is replaced by any choice among the valid rows, so the
model holds for every arbitration order but says nothing about fairness. The
spine is shortened to the read stage, the skid and the output register, so
``DRAIN_LATENCY`` is not checked. A second port was cut because with two ports
the run passed 2.8 million states without finishing in 300 s, and the choice
among ports adds nothing that the free row choice does not already cover.

2 Results
=========

The last runs of ``make model`` gave the figures below, with no error found in
either model.

===============  ==========  ===========  ============  ===========  ======
Model            States      Rules fired  State (bits)  Run time     Result
===============  ==========  ===========  ============  ===========  ======
dce_messages     1,661,331   8,253,612    331           111 s        pass
dce_rowvalid     237,182     989,910      132           15 s         pass
===============  ==========  ===========  ============  ===========  ======

3 Counterexamples
=================

Each counterexample below was found by a run of the model and closed by a
protocol rule. The first two rules are switches in ``dce_messages.m``
(``CREDIT_AFTER_WRITE`` and ``LINK_DOWN_SEEN``) and the third in
``dce_rowvalid.m`` (``TAG_AT_ISSUE``). Setting a switch to false brings its
counterexample back.

3.1 Flit credit ahead of the staging write
------------------------------------------

With the credit returned when the unpacker takes a flit, the model failed with
"released slot still tagged after the abort" in 11 steps. Copy 1 was given
slot 0 of port 0 and its first flit was sent. The unpacker took the flit and
returned its credit while the decoder's write of row 0 was still in flight. Software stopped the
sender, saw every flit credit home and wrote ABORT. No slot was tagged yet, so
busy cleared at once. The staging write then landed and tagged slot 0 with the
aborted copy after the abort had ended. The slot was left tagged, and the copy
could be reprogrammed with its old row still in staging.

3.2 Link up before the transmitter sees the fall
------------------------------------------------

With the port free to relink as soon as its storage was empty, the model failed
the invariant that the transmitter's credits plus the flits in flight never
exceed the credit limit, in 7 steps. Port 1 went down and came straight back
up. The transmitter, which had not yet seen either edge, allocated a slot and
sent a flit with one of its old credits. It then took the fall (credits
cleared) and the rise (credits set to 2). The flit sent before the fall was
still on the link and would be stored, unpacked and credited against the new
count, which gives the transmitter three credits for two buffer entries.

3.3 Tag read at the output stage
--------------------------------

With the output stage reading the slot's tag from the table instead of carrying
it from issue, the model failed with a read of an undefined tag in 6 edges.
Copy 0 wrote both rows of slot 0 and the drain issued them on consecutive
edges while ``fab_ready`` was low. The second issue was the slot's last row,
so the slot was freed and its tag cleared at that edge. When ready rose, the
second beat moved into the output register and found no tag. Had the slot been allocated again, the beat would
have taken the new chunk's copy and address.

3.4 First run of the message model
----------------------------------

The first run failed with "copy reprogrammed while its flits, rows or beats
remain". A flit of the aborted copy was still on the link of a port that was
down. The port discards such a flit, and by rule 4.2 it cannot relink before
the flit has arrived, so this is not a fault. The reprogram check was narrowed
to skip flits on the link of a port that is down.

4 Rules for the specification
=============================

The models pass only with the rules below, and each must be stated in the
specification and met by the RTL.

4.1 Credit order
----------------

A flit credit (``crd_flit``) must not leave the port before the staging write
of the flit's last block has been taken by the top. The credit is returned in
the W stage with that write, or later. Otherwise software can see every credit
home, write ABORT and have the abort end before the last write of the copy
lands.

4.2 Link up after the transmitter has seen the fall
---------------------------------------------------

After ``crd_link_up`` falls, the port must hold it low until the transmitter
has seen the fall and every flit that the transmitter sent before then has
reached the port and been discarded. The specification must turn this into a
minimum low time, from the transmitter's reaction time and the link flight
time, because a marker pair sent before the fall can realign the port early.

4.3 Abort and leftover slots
----------------------------

ABORT frees only slots tagged with the copy. A chunk whose every flit was lost
(CRC drop or link down), or whose sender was stopped before its first flit,
holds a slot with no tag. Software must free such a slot with SLOT_RELEASE
after ABORT_STATUS busy has cleared and after the abort's slot credits have
reached the transmitter. SLOT_RELEASE pulses ``slot_free`` for every slot in
its mask, tagged or not, so software must name only slots that the transmitter
holds as allocated to the aborted copy. Releasing any other slot gives the
transmitter a second credit for it.

4.4 Abort while a port is down
------------------------------

A port whose link is down holds no flit, so its flit credits count as home for
the abort. Flits still on that link are discarded on arrival, which rule 4.2
guarantees.

4.5 Abort and staging write at one edge
---------------------------------------

A staging write that lands at the edge at which busy is set is accepted and
tags its slot. Busy then holds for at least one more cycle, in which the abort
frees that slot. Writes that arrive while busy is set are discarded.

4.6 Beat tag
------------

Every beat carries the copy ID and chunk index captured when its read is
issued. The slot frees and its tag clears at the edge of its last issue, while
beats of the slot are still in the spine.

4.7 Aborted beat in the output register
---------------------------------------

A beat of an aborted copy that is already presented (``fab_valid`` high) stays
presented until it is accepted, because valid is not withdrawn, and it is not
counted. Beats of the copy behind it are dropped before they are presented.

4.8 One pulse per freed slot
----------------------------

When the last issue of a slot and an abort or release of the same slot fall in
one cycle, ``slot_free`` pulses once.

4.9 Drain stall
---------------

The drain issues a row only while the read stage and the skid hold at most one
beat between them. With that rule the two-entry skid never overflows when
``fab_ready`` stays low.

5 Checks on bad inputs
======================

Each model was run once on a copy with a deliberate fault, kept only under
``build/murphi``. Every run failed as expected, as the table shows.

=================  ===========================================  ====================================================  =====
Model              Fault                                        Error reported                                        Steps
=================  ===========================================  ====================================================  =====
dce_messages       slot freed one row before its last issue     staging write into a slot that the top does not own   11
dce_messages       ``CREDIT_AFTER_WRITE`` false                 released slot still tagged after the abort            11
dce_messages       ``LINK_DOWN_SEEN`` false                     invariant "flits in flight within credits"            7
dce_rowvalid       stall ignores the beat in the read stage     skid overflow                                         10
dce_rowvalid       ``TAG_AT_ISSUE`` false                       read of undefined value (tag of a freed slot)         6
=================  ===========================================  ====================================================  =====

The Makefile was also seen to fail on a bad model (the stall fault above), with
``RUMUR`` set to a missing program, and with the limit set to 5 s on the
message model.

6 Directed testbench cases
==========================

Each counterexample and rule above becomes a directed run of the top-level
testbench. The stimulus is given at the top pins.

==  =====  ==============================================================================================================================
#   Rule   Stimulus and check
==  =====  ==============================================================================================================================
1   4.1    Send copy 1 on port 0 as one chunk and stop the sender before its last flit. Write ABORT for copy 1 as soon as the
           ``crd0_flit`` pulse of the last flit sent is seen, then poll ABORT_STATUS. Check that no staging write of copy 1 lands after busy clears, that ``crd0_slot``
           pulses exactly once for the slot, and that no ``fab0`` beat of copy 1 is accepted after the ABORT write.
2   4.2    With flits stored in port 0, pulse ``lane0_rst_n`` low for its minimum length while the bench's transmitter keeps sending
           flits for the reaction time that the specification states. Check that ``crd0_link_up`` stays low for the minimum low time, and that the
           ``crd0_flit`` pulses after the rise never exceed the flits sent after the rise.
3   4.6    Fill slot 0 of port 0 with copy 1 while ``fab0_ready`` is low, hold ready low until the slot's ``crd0_slot`` pulse, then
           send copy 2 into slot 0 at once. Check ``fab0_addr`` of every beat against its own copy's base.
4   4.5    Write ABORT for copy 1 timed so that the write reaches the core domain at the edge of copy 1's last staging write on
           port 2 (sweep the AHB write over eight hclk cycles). Check that the slot is freed once and ABORT_STATUS busy clears.
5   4.3    Corrupt the CRC of every flit of one chunk of copy 3 on port 4. Stop the sender, write ABORT, wait for busy to clear, then
           write SLOT_RELEASE for the chunk's slot. Check one ``crd4_slot`` pulse for that slot and none for the other three.
6   4.3    Write SLOT_RELEASE for a slot that is tagged and draining on port 5 while the copy runs. Check that the slot frees once and
           that its remaining rows are never presented.
7   4.7    Hold ``fab1_ready`` low with a beat of copy 4 presented, write ABORT for copy 4, then raise ready. Check that the presented
           beat is accepted once and not counted in COPY_STATUS, and that no later beat of copy 4 is presented.
8   4.8    Write SLOT_RELEASE for port 6 slot 1, swept over the cycle in which the drain issues that slot's last row. Check exactly one
           ``crd6_slot`` pulse for the slot in each run.
9   4.9    Stream all eight ports and hold every ``fab<c>_ready`` low for 64 cycles, then toggle it at random. Check that every row is
           accepted exactly once and every copy completes.
10  4.4    Take port 3 down by ``lane6_rst_n`` while copy 5 has flits stored, stop the sender, write ABORT and release the leftover
           slots. Reprogram copy 5 and send it again. Check that it completes with the programmed count.
==  =====  ==============================================================================================================================

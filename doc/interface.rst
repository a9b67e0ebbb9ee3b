.. -----------------------------------------------------------------------------
.. interface.rst
.. Pins, link format and registers of dce_top
.. -----------------------------------------------------------------------------

==========================================
Dassie-CE Receive Copy Engine: Interface
==========================================

1 Design
========

Dassie-CE (``dce_top``) is the receive half of the link-compressed bulk copy
engine. Eight link ports of two lanes each deliver CRC-protected flits of
compressed 32-byte blocks. Each port aligns its lanes, checks the flits,
decodes one block per core cycle into its staging buffer and returns credits
to the link transmitter. The top drains staged rows to the memory fabric over
four 256-bit write channels, counts the blocks of each copy and is programmed
over AHB-Lite.

In the names below, n is a lane (0 to 15), p a port (0 to 7), c a fabric
channel (0 to 3), s a slot of a port (0 to 3) and i a copy ID (0 to 31). Port
p takes lane 2p as its lane a and lane 2p+1 as its lane b. Channel c serves
ports 2c and 2c+1. A core cycle is one period of ``core_clk`` and a word time
is one period of a lane clock.

2 Pins
======

Every pin is a scalar or a packed vector. The pins are listed by interface,
and each clocked pin is timed against the clock named in its table.

2.1 Lane interface
------------------

Each of the 16 lanes has the pins below.

===================  ===  =====  ===============  ===================================
Pin                  Dir  Width  Clock            Function
===================  ===  =====  ===============  ===================================
``lane<n>_clk``      in   1                       lane clock recovered by the PHY
``lane<n>_rst_n``    in   1      asynchronous     lane reset, active low
``lane<n>_valid``    in   1      ``lane<n>_clk``  a lane word is present
``lane<n>_ctrl``     in   1      ``lane<n>_clk``  the word is a control word
``lane<n>_data``     in   64     ``lane<n>_clk``  lane word
===================  ===  =====  ===============  ===================================

The lane inputs are source-synchronous. A word launched at a rising edge of the
lane clock changes the pins no earlier than that edge and settles within 540 ps
of it, and the port samples it at the next rising edge.

2.2 Credit return
-----------------

Each port has the credit pins below.

====================  ===  =====  ============  ==========================================
Pin                   Dir  Width  Clock         Function
====================  ===  =====  ============  ==========================================
``crd<p>_flit``       out  1      ``core_clk``  high for one cycle per flit credit
``crd<p>_slot``       out  4      ``core_clk``  bit s high for one cycle returns slot s
``crd<p>_link_up``    out  1      ``core_clk``  the port takes flits (section 8.2)
====================  ===  =====  ============  ==========================================

The credit outputs come from registers and settle 520 ps before the next rising
edge of ``core_clk``.

2.3 Fabric channels
-------------------

Each of the four write channels has the pins below.

====================  ===  =====  ============  ==========================================
Pin                   Dir  Width  Clock         Function
====================  ===  =====  ============  ==========================================
``fab<c>_valid``      out  1      ``core_clk``  a beat is presented
``fab<c>_addr``       out  43     ``core_clk``  byte address of the beat
``fab<c>_data``       out  256    ``core_clk``  one 32-byte block
``fab<c>_ready``      in   1      ``core_clk``  the fabric accepts the beat
====================  ===  =====  ============  ==========================================

The outputs settle 375 ps before the next rising edge of ``core_clk``.
``fab<c>_ready`` may arrive up to 470 ps after the rising edge that precedes
the one at which it is sampled.

2.4 AHB-Lite
------------

The register interface is an AHB-Lite slave with 32-bit data.

================  ===  =====  ============  ==============================================
Pin               Dir  Width  Clock         Function
================  ===  =====  ============  ==============================================
``hclk``          in   1                    AHB clock
``hresetn``       in   1      asynchronous  AHB reset, active low
``hsel``          in   1      ``hclk``      slave select
``haddr``         in   12     ``hclk``      byte address
``htrans``        in   2      ``hclk``      transfer type
``hwrite``        in   1      ``hclk``      write transfer
``hsize``         in   3      ``hclk``      transfer size
``hwdata``        in   32     ``hclk``      write data
``hready``        in   1      ``hclk``      previous transfer on the bus has ended
``hrdata``        out  32     ``hclk``      read data
``hreadyout``     out  1      ``hclk``      this slave ends the data phase
``hresp``         out  1      ``hclk``      1 for ERROR
``irq``           out  1      ``hclk``      interrupt, active high (section 10)
================  ===  =====  ============  ==============================================

Inputs may arrive up to 640 ps after a rising edge of ``hclk``, and outputs
settle 640 ps before the next one.

2.5 Core clock, reset and test
------------------------------

The remaining pins are listed below.

================  ===  =====  =============  ==============================================
Pin               Dir  Width  Clock          Function
================  ===  =====  =============  ==============================================
``core_clk``      in   1                     core clock
``core_rst_n``    in   1      asynchronous   core reset, active low
``scan_clk``      in   1                     scan shift clock
``scan_mode``     in   1      static         1 selects ``scan_clk`` for every register
``scan_en``       in   1      ``scan_clk``   scan shift enable
``scan_in``       in   36     ``scan_clk``   chain inputs
``scan_out``      out  36     ``scan_clk``   chain outputs
================  ===  =====  =============  ==============================================

In functional operation ``scan_mode`` and ``scan_en`` must be 0. Chains
``scan_in[4p+3:4p]`` run through port p and chains 32 to 35 through the top.
The RTL ties ``scan_out`` to 0, and the chains exist only in the netlist.

3 Clocks
========

The clocks are listed below. All of them are asynchronous to each other.

=================  ============  ===========  ============================================
Clock              Frequency     Tolerance    Source
=================  ============  ===========  ============================================
``core_clk``       1.0625 GHz                 pin, for the top and all eight ports
``lane<n>_clk``    830.08 MHz    ±300 ppm     PHY, one per lane
``hclk``           625 MHz                    fabric clock
``scan_clk``       100 MHz                    tester, used only with ``scan_mode`` = 1
=================  ============  ===========  ============================================

Each lane clock may differ from the other lane of its port by up to 600 ppm.
A lane clock may stop, or start, only while its lane reset is asserted
(section 13).

4 Lane words
============

4.1 Word kinds
--------------

The PHY delivers one 64-bit word per lane clock cycle in which
``lane<n>_valid`` is high. A cycle with ``lane<n>_valid`` low carries no word
and is not counted anywhere. The kinds of word are listed below.

==========  =========  ============  ==========================================================================
valid       ctrl       data[7:0]     Word
==========  =========  ============  ==========================================================================
0           any        any           none
1           0          any           data, two 32-bit flit words
1           1          ``0xA5``      alignment marker
1           1          ``0x3C``      idle
1           1          other         treated as an idle, counted in the marker spacing and in no status counter
==========  =========  ============  ==========================================================================

In a data word, bits 31:0 carry the lower-numbered flit word and bits 63:32
the next one. Bits 63:8 of a control word are sent as 0 and ignored.

4.2 Stream rules
----------------

The port relies on the following rules for the stream on the two lanes of a
port. A testbench that stands in for the transmitter must keep them.

1. A flit takes four consecutive data words on each lane (section 5.1). Idles
   are sent only between flits. The two lanes may carry idles at different
   places and in different numbers, which keeps lanes of slightly different
   frequency in step.
2. A marker is sent on both lanes between the same two flits. The marker
   spacing of a lane is the number of valid words from one marker to the next,
   counting the later marker. It must be 1024 to 1027 on each lane.
3. After its own reset and after every rise of ``crd<p>_link_up``, the
   transmitter sends a marker pair before its first flit. That pair may come
   early, and it then counts as one miss (section 4.3).
4. While ``crd<p>_link_up`` is low, the transmitter sends only idles and
   markers.
5. A flit is sent only against a flit credit (section 8.1), and a chunk only
   into a slot that the transmitter holds (section 8.3).
6. The skew between the lanes stays within the tolerance of section 4.4.

4.3 Marker lock
---------------

Each lane locks to its markers in its own clock domain. The rules are as
follows.

1. After its lane reset a lane is unlocked and passes nothing on. The first
   marker locks it, and that marker and every data word and marker after it
   are passed on. Idles are dropped after the lock logic.
2. A locked lane counts its valid words from each marker, and also from the
   last marker that was within the spacing. A marker is within the spacing if
   either count puts it at 1024 to 1027, and is a miss otherwise, so a stray
   marker costs one miss and the true marker after it is still within the
   spacing. If the 1027th word after a marker is not a marker, that is also a
   miss, and both counts restart there as if that word were a marker.
3. A marker within the spacing clears the miss count. Three misses in a row
   drop the lock. The marker that makes the third miss does not lock the lane
   again, and the next marker does.
4. An elastic buffer overflow (section 4.4) also drops the lock.

The lock state of both lanes is reported in PORT_STATUS (section 11.2).

4.4 Skew and alignment
----------------------

The skew of a port is the difference in arrival time at the pins between the
two words of one beat, or between the two markers of a pair. The port
tolerates a skew of up to EB_DEPTH − 4 word times at each marker pair, which
is 8 word times (9.63 ns) at the elastic buffer depth of 12 that is built.
Between two marker pairs the skew may drift by a further 742 ps, which is 1027
words at 600 ppm. Either lane may lead.

Once both lanes are locked, the port pairs the two markers of one pair and from
then on reads the lanes in lockstep, one word of each lane per beat. Every
aligned marker pair resets the beat count, so the next data words are beat 0 of
a flit.

Until it is aligned, the port searches for a marker pair by the rules below.
Each rule acts on the oldest unread word of a lane, its head.

1. Every word of a lane that is not locked is discarded.
2. A data word at the head of a locked lane is discarded.
3. A marker at the head of a locked lane waits there. When both lanes are
   locked and both heads are markers, the two markers are paired and the port
   is aligned.
4. A marker that has waited MARKER_WAIT core cycles at the head without being
   paired is discarded, and the search goes on with the words behind it.
5. While a lane or the core is in reset, every word at the head of either lane
   is discarded.

The two markers of one pair reach their heads within the tolerated skew of each
other, and a marker of the next interval comes more than 1000 word times later,
so the search pairs only the two markers of one pair. MARKER_WAIT is the
tolerated skew and drift, plus one word time of lane clock phase, the 600 ps
bound of the Gray pointer bus and two core cycles of synchronizer and read.
With the slowest word time of 1206 ps (−300 ppm) and a core cycle of 941 ps it
is::

    MARKER_WAIT = ceil(((EB_DEPTH − 3) × 1206 ps + 742 ps + 600 ps) / 941 ps) + 2

Its values over the accepted depths are listed below.

========  ===========================  ==========================
EB_DEPTH  Tolerated skew               MARKER_WAIT
========  ===========================  ==========================
12        8 word times (9.63 ns)       15 core cycles (14.1 ns)
16        12 word times (14.46 ns)     21 core cycles (19.8 ns)
24        20 word times (24.09 ns)     31 core cycles (29.2 ns)
========  ===========================  ==========================

A marker on one lane paired with a data word on the other is a deskew error. It
is counted in PORT_STATUS and the link goes down (section 8.2). The marker and
the data word are both discarded, and the port searches for the next marker
pair, so the marker that caused the error is never paired.

A flit left unfinished by a marker pair is discarded without a count and
without a credit, and the next flit stored is marked lost (section 7.4). This
happens only when lane words were lost.

A skew beyond the tolerance while the port is aligned overflows the elastic
buffer of the leading lane. The overflow is counted as a deskew error, that
lane drops its lock and the link goes down. An overrun too small to raise the
flag rewrites an unread word, and its flit is dropped for its CRC. During the
search, a skew beyond the tolerance leaves every marker without a partner, and
the link stays down.

5 Flits
=======

5.1 Beats
---------

A flit is 512 bits, sixteen 32-bit words numbered 0 to 15, sent as four beats
of 128 bits. The table below gives the words of beat k (0 to 3).

========  ==========  ===========
Lane      Bits        Flit word
========  ==========  ===========
a         31:0        4k
a         63:32       4k+1
b         31:0        4k+2
b         63:32       4k+3
========  ==========  ===========

The beat is therefore {lane b data, lane a data}, words 4k+3 down to 4k. Word 0
is the flit header, words 1 to 14 hold codes and word 15 holds the CRC.

5.2 Header
----------

The fields of the header word are listed below.

=======  ==============  ===========================================================
Bits     Field           Content
=======  ==============  ===========================================================
4:0      copy ID         copy to which the blocks of the flit belong
20:5     chunk index     1 KB chunk of the copy
27:21    row             staging row of the first block whose code starts in the flit
31:28    continuation    number of words at the start of words 1 to 14 that finish
                         a code begun in the previous flit
=======  ==============  ===========================================================

5.3 CRC
-------

Word 15 holds a CRC-32 over words 0 to 14. The polynomial is ``0x04C11DB7``,
the initial value is ``0xFFFFFFFF``, nothing is reflected and the result is
inverted. The words are taken in order, each from bit 31 down to bit 0, which
makes it the CRC-32/BZIP2 of the big-endian bytes of words 0 to 14. Word 15
is the result as a 32-bit value.

The flits below can be used to check an implementation. Words not listed are
0, and the second and third flits are explained in section 6.3.

=====  ====================================================================  ==============
Flit   Words 0 to 14                                                         Word 15
=====  ====================================================================  ==============
1      all 0                                                                 ``0x10914820``
2      w0 = ``0x04000023``, w1 = ``0x000001F2``                              ``0xFF0BD54E``
3      w0 = ``0x08A000E5``, w1 = ``0x00000003``, w2 = ``0x00001000``,        ``0x59A2F012``
       w4 = ``0x807FFF01``
=====  ====================================================================  ==============

6 Codes
=======

6.1 Code header
---------------

Each code starts with a code header word, and its payload follows in whole
words. The header fields are listed below, and all other bits are 0. An
all-zero word is PAD.

=======  ====================  ==============================================
Bits     Field                 Content
=======  ====================  ==============================================
2:0      type                  code type (table below)
8:4      count                 ZRUN blocks minus 1, 0 for every other type
=======  ====================  ==============================================

The code types are listed below. The word count includes the header.

=====  ======  =====  ========  ==============================================
Type   Code    Words  Blocks    Block content
=====  ======  =====  ========  ==============================================
0      PAD     1      0         none, ends the codes of the flit
1      ZERO    1      1         all zero
2      ZRUN    1      2 to 32   all zero, count field plus 1 blocks
3      B8D1    4      1         base and four 1-byte deltas
4      B8D2    5      1         base and four 2-byte deltas
5      B8D4    7      1         base and four 4-byte deltas
6      RAW     9      1         32 bytes as sent
7      none    1      0         reserved, a code error
=====  ======  =====  ========  ==============================================

6.2 Payload and row layout
--------------------------

In the payload, w[j] is the j-th word after the code header, from j = 0. The
base and deltas of the base-delta codes are taken as below.

======  ==============  ==================================================
Code    Base            Delta i (0 to 3)
======  ==============  ==================================================
B8D1    {w[1], w[0]}    byte i of w[2], bits 8i+7:8i
B8D2    {w[1], w[0]}    halfword i of {w[3], w[2]}, bits 16i+15:16i
B8D4    {w[1], w[0]}    w[2+i]
======  ==============  ==================================================

Element i of a base-delta block is the base plus delta i sign-extended to 64
bits, modulo 2\ :sup:`64`. A row holds element i in bits 64i+63:64i, and
staging SRAM k of a port holds element k. A RAW block holds w[j] in bits
32j+31:32j of the row for j = 0 to 7. ZERO and ZRUN blocks are all zero.

6.3 Examples
------------

Flit 2 of section 5.3 is copy 3, chunk 1, row ``0x20`` (slot 1, block 0) with
no continuation. Its word 1 is a ZRUN with a count field of 31, so rows
``0x20`` to ``0x3F`` are written with zeros, and word 2 is PAD.

Flit 3 is copy 5, chunk 7, row ``0x45`` (slot 2, block 5). Word 1 is a B8D1
header, words 2 and 3 give the base ``0x0000000000001000`` and word 4 gives
the deltas ``0x01``, ``0xFF``, ``0x7F`` and ``0x80``. Row ``0x45`` therefore
holds the elements ``0x1001``, ``0x0FFF``, ``0x107F`` and ``0x0F80``, and word
5 is PAD.

7 Decoding
==========

7.1 Rows and slots
------------------

The 128 staging rows of a port form four slots of 32 rows, and the slot of a
row is row[6:5]. Each slot holds one 1 KB chunk, and block b of the chunk lands
in row 32s + b. The first code that starts in a flit writes its first block at
the header's row. Every later block of that flit, including blocks of a code
that continues into the next flit, takes the next row. All blocks of a chunk
stay in its slot. The flits of a chunk may come in any row order.

7.2 Continuation and PAD
------------------------

A code may continue into the next flit, which then belongs to the same copy and
chunk. The continuation count of that flit gives the number of its code words
that finish the code, and its first whole code starts right after them, at the
header's row. The continuation count is not checked against the code lengths.

PAD ends the codes of a flit and the rest of its code words are skipped. The
next flit then has a continuation count of 0. A flit whose codes fill words 1
to 14 exactly needs no PAD. Flits of different chunks may be interleaved on a
port wherever a flit ends without a continuing code.

7.3 Code errors
---------------

A code header of type 7, a ZRUN with a count field of 0 and a block that would
leave its slot (block index past 31) are code errors. A code error is counted
in PORT_STATUS, the rest of the flit is skipped and the port resumes at the
next flit as after a lost flit. A failing code writes no row outside its slot.
Only a ZRUN that runs past index 31 may write rows of its own slot before the
error is taken.

7.4 Lost flits
--------------

A flit whose CRC fails is dropped and counted in PORT_STATUS, and its flit
credit is still returned. A flit cut short by a marker pair (section 4.4)
vanishes without a drop, a count or a credit. After either, the next flit
stored is marked lost. The flit after a code error and the first flit stored
after a link loss are also treated as lost.

A code that continues into a lost flit is never finished, and its remaining
rows are not written. Its flit is released with its credit as soon as the
loss is known, which is at the drop or the cut when no later flit is stored
yet, and otherwise when the decoder reaches the flit marked lost. Its credit
therefore never waits for a later flit to arrive (section 8.1). The decoder
skips the continuation words of the flit marked lost and resumes at its first
whole code, at the header's row, so no code is finished with the words of a
flit that came after a lost one. The chunk that lost blocks never completes,
and software recovers it as described in section 12.

8 Credits
=========

8.1 Flit credits
----------------

A port holds FLIT_CREDITS = 11 flits. The transmitter starts with 11 flit credits
at every rise of ``crd<p>_link_up`` and spends one for each flit it sends. Each
cycle with ``crd<p>_flit`` high returns one credit. A credit is returned when
the decoder has consumed or skipped the last code word of a flit, and when a
flit is dropped for its CRC. Two credits due in one cycle leave in successive
cycles, and no credit is lost while the link stays up. ``crd<p>_flit`` is low
in every cycle in which ``crd<p>_link_up`` is low.

The flit storage is sized for a transmitter that sends a flit, against a credit
seen at the pins, within 4 word times. When the transmitter stops with the
link up at the end of a chunk, the credits of all flits it sent are back
within 300 core cycles of the last word of the last flit. A flit whose last
code continues into a flit that is never sent keeps its credit until the link
goes down.

8.2 Link state
--------------

``crd<p>_link_up`` is high while the port takes flits. It rises at an aligned
marker pair when both lanes are locked, the port is enabled (PORT_CONTROL) and
no reset of the port is in effect, within 9 core cycles of the lane clock edge
at the pins that samples the later marker of the pair. The port takes the
flits that start after that pair.

``crd<p>_link_up`` falls within 9 core cycles of the lane clock edge at the
pins that samples the word causing a lock loss, a deskew error (the later word
of the pair) or an overflow. It falls within 8 core cycles of a reset of either
lane or of the core, and of a write of 0 to the enable bit. Once it has
fallen, it stays low for at least 64 core cycles, so that the transmitter sees
every fall before the link comes back.

When the link goes down, the port discards every partial and stored flit
without returning their credits, and the first flit stored after the next rise
is treated as lost. The transmitter must then stop sending flits and forget its
credits, and at the next rise both sides start again from 11 credits.

8.3 Slot credits
----------------

Each port has four slots. After a core reset the transmitter holds all four
slot credits of every port. It gives each chunk that it sends on a port a slot
that it holds, and writes the 32 blocks of the chunk to the rows of that slot
in one or more flits. A slot returns to the transmitter as one cycle of
``crd<p>_slot[s]`` high. That happens when the last of its 32 rows has been
read from staging, which can be before the fabric accepts those rows, and when
software frees the slot (section 12). Several bits of ``crd<p>_slot`` can be
high in one cycle, and each is one credit. The transmitter must not write into
a slot again before its credit is back.

Slot credits do not depend on ``crd<p>_link_up``. A core reset frees every
slot without a credit pulse, so the transmitter's slot and flit credits must be
reset together with ``core_rst_n``.

9 Fabric channels
=================

9.1 Beats and addresses
-----------------------

Each beat writes one 32-byte block. ``fab<c>_data`` carries the staging row
with element i in bits 64i+63:64i, so byte b (bits 8b+7:8b) belongs at address
``fab<c>_addr`` + b. The address is::

    fab<c>_addr = base(i) + 1024 * chunk + 32 * row[4:0]   (modulo 2**43)

Here base(i) is the base of the copy from COPY_BASE_HI and COPY_BASE_LO, read
when the row is read from staging, and chunk is the chunk index of the flit
that carried the block. ``fab<c>_addr[4:0]`` is always 0.

9.2 Handshake
-------------

A beat is accepted at a rising edge of ``core_clk`` at which ``fab<c>_valid``
and ``fab<c>_ready`` are both high, and only then. Once ``fab<c>_valid`` is
high, it stays high, and ``fab<c>_addr`` and ``fab<c>_data`` stay unchanged,
until the beat is accepted. ``fab<c>_valid`` does not depend on
``fab<c>_ready`` in the same cycle, so the fabric may hold ready low until it
sees valid. Ready may change in any cycle. Every staged row is presented and
accepted exactly once, except rows discarded by an abort or a slot release.

9.3 Drain latency
-----------------

The drain latency DRAIN_LATENCY is 7 core cycles on every channel. A row whose
staging write is sampled by the SRAM at core edge E is loaded into the output
register of its channel at edge E+7, so ``fab<c>_valid`` is high from just
after E+7, when the channel holds no other row or beat. A fabric that samples
at rising edges first sees the beat at edge E+8. The staging write of a row
is the edge after the port's output register has set its write, and a row is
never read in the cycle of its write.

9.4 Order
---------

Each channel picks one row per cycle from its two ports, round robin over the
ports, then round robin over the slots of the chosen port, then the lowest
valid row of the slot. The fabric must accept beats in any order, and the
order is not part of this interface beyond the drain latency.

10 Completion and interrupt
===========================

The top counts, for each copy ID, the blocks that the fabric accepts on all
four channels, up to four in one cycle, and the count is read in COPY_STATUS.
A beat is in the count from the second core edge after the edge that accepts
it. When COPY_LEN is not 0 and the count reaches COPY_LEN × 32, the copy is
done. COPY_STATUS done is set at the next core edge, and IRQ_STATUS bit i at
the edge after that. A read of COPY_STATUS can therefore return the full count
with done still 0. A copy must receive exactly COPY_LEN × 32 blocks, and more
are outside this interface. An aborted copy can still become done only through
a beat that was already presented when the abort took effect.

``irq`` is high while IRQ_STATUS and IRQ_ENABLE have a common bit set. It is
synchronized into ``hclk`` and follows those two registers within 4 ``hclk``
cycles. It can therefore stay high for up to 4 ``hclk`` cycles after the
response of the write that clears the last enabled status bit, and an
interrupt handler should read IRQ_STATUS back before it returns.

11 Registers
============

11.1 AHB-Lite transfers
-----------------------

A transfer is taken at a rising edge of ``hclk`` at which ``hsel``, ``hready``
and ``htrans[1]`` are high. IDLE and BUSY transfers and unselected cycles get
OKAY with no wait state, and a burst is served as a sequence of single
transfers. Only word transfers are legal, with ``hsize`` = 2 and
``haddr[1:0]`` = 0. Any other transfer gets the two-cycle ERROR response and
has no effect.

Every legal transfer, to a register or to an unmapped address, is carried out
in the core domain through a request and acknowledge handshake, so its data
phase has wait states with ``hreadyout`` low. A transfer ends within 16
``hclk`` cycles of its address phase. A write has taken effect before its
response ends, so a later access always sees it. A read returns the value at
the core edge at which its request is served.

Unmapped addresses read 0 and ignore writes with OKAY. Reserved bits read 0 and
ignore writes. Write-only registers read 0, and writes to read-only registers
are ignored, except that a write to PORT_STATUS clears its counters. While the
core domain is in reset, every legal transfer gets ERROR and raises no
request. Section 13.3 gives the responses around a core reset.

11.2 Register map
-----------------

The registers are listed below. Reset values are 0 unless the table states
otherwise, and the status bits of PORT_STATUS show the live state.

=========  ==============  ======  ==========  ======================================================
Address    Name            Access  Reset       Fields
=========  ==============  ======  ==========  ======================================================
0x000+16i  COPY_BASE_LO    RW      0           [31:10] base address bits 31:10, [9:0] read 0
0x004+16i  COPY_BASE_HI    RW      0           [10:0] base address bits 42:32
0x008+16i  COPY_LEN        RW      0           [16:0] length in chunks, 1 to 65536. A write also
                                               clears the copy's count, done and aborted bits
0x00C+16i  COPY_STATUS     RO      0           [21:0] blocks accepted, [30] aborted, [31] done
0x200      IRQ_STATUS      RW1C    0           bit i is set when copy i is done
0x204      IRQ_ENABLE      RW      0           bit i enables the interrupt of copy i
0x208      ABORT           WO                  [4:0] copy ID to abort
0x20C      ABORT_STATUS    RO      0           [0] abort busy
0x210+4p   SLOT_RELEASE    WO                  [3:0] mask of the slots of port p to free
0x300+4p   PORT_STATUS     RO      live        [0] lane a locked, [1] lane b locked, [2] aligned,
                                               [3] link up, [15:8] CRC errors, [23:16] code
                                               errors, [31:24] deskew errors. Counters saturate
                                               at 255, and any write clears all three
0x320+4p   PORT_CONTROL    RW      0x00000001  [0] enable
=========  ==============  ======  ==========  ======================================================

The CRC error count includes every dropped flit (section 7.4) and the deskew
error count includes every overflow (section 4.4). With PORT_CONTROL enable at
0 the link of port p is held down.

12 Recovery
===========

12.1 Abort
----------

A slot is tagged with the copy ID of the staging writes into it, from the first
write after it was freed. Writing copy ID i to ABORT while no abort is busy
aborts copy i at the core edge at which the write takes effect. Every slot of
every port tagged with copy i is freed, its rows are discarded and
``crd<p>_slot`` pulses once for it. Beats of copy i in the drain that are not
yet presented on a fabric channel are dropped and never counted. ABORT_STATUS
busy and the aborted bit of copy i are set.

While busy is set, staging writes of copy i are discarded. Busy clears when no
slot tagged with copy i and no beat of copy i remain. A beat of copy i that was
already presented stays presented, is counted when accepted and keeps busy set
until then. The aborted bit stays set until COPY_LEN of the copy is written. A
write to ABORT while busy is set is ignored.

12.2 Slot release
-----------------

Writing a mask to SLOT_RELEASE of port p frees the masked slots of that port at
once, whatever their state. Their rows are discarded, their beats that are not
yet presented are dropped and ``crd<p>_slot`` pulses once for each masked slot.
Staging writes into a released slot after the release belong to a new
allocation.

12.3 Software sequence
----------------------

A lost flit leaves its chunk short of 32 rows, so the slot never frees and the
copy never completes. Software sees this in the error counts of PORT_STATUS or
as a copy that is not done in time, and recovers the copy as follows.

1. Stop the transmitter on every port at the end of a chunk, for every copy,
   until step 3. The last flit of a chunk ends with PAD, so no code is then
   waiting for a flit that is never sent, and every flit credit returns.
2. On every port, wait until the transmitter holds all 11 flit credits or the
   link is down (PORT_STATUS bit 3 reads 0). No flit of the copy then remains
   in any port. A port whose credits are still short 300 core cycles after its
   last flit has lost a flit cut short by a marker pair, which returns no
   credit (section 4.4): restart its link by writing 0 and then 1 to the
   enable bit of PORT_CONTROL.
3. Write the copy ID to ABORT.
4. Read ABORT_STATUS until busy reads 0.
5. Take from the transmitter the slots that it still holds for the copy, which
   are slots that no staging write of the copy reached, and free them with
   SLOT_RELEASE.
6. Write COPY_LEN, clear the copy's bit in IRQ_STATUS and send the copy again.

A release must name only slots that the transmitter holds. A release of a free
slot returns a second credit for it, and two chunks can then meet in one slot.

For the same reason, if the transmitter of a port whose link is up holds no
flit credit for more than 300 core cycles, software restarts the link in the
same way.

13 Resets
=========

13.1 Minimum lengths
--------------------

Each reset is asserted asynchronously and released through a synchronizer in
the domain it clears. The resets can be asserted and released at any time,
alone or together and in any order, provided that each is held low for at
least the length below. The clocks of the domains that a reset clears must run
while it is held. A lane whose clock has stopped must be held in its lane
reset until its clock has run for 16 cycles. Until then its lock bit in
PORT_STATUS is undefined.

===================  ==========================================  ==========================
Reset                Clears                                      Minimum low time
===================  ==========================================  ==========================
``core_rst_n``       core domain of the top and of all ports,    16 ``core_clk`` cycles
                     lock and write side of all 16 lanes         (15.1 ns)
``lane<n>_rst_n``    lane n, the read side of its buffer and     16 cycles of
                     the deskew of its port                      ``lane<n>_clk`` (19.3 ns)
``hresetn``          AHB-Lite slave                              16 ``hclk`` cycles (25.6 ns)
===================  ==========================================  ==========================

13.2 Effects at the pins
------------------------

The effect of each reset on its own is given below.

``core_rst_n``
   Within 4 core cycles of the fall, ``crd<p>_flit``, ``crd<p>_slot``,
   ``crd<p>_link_up`` and ``fab<c>_valid`` are low, and they stay low until the
   core domain leaves reset. A beat that was presented at the fall may
   disappear without being accepted. Lane words are ignored and
   ``fab<c>_ready`` is not used. Every register takes its reset value, staged
   rows and counts are lost and every slot is free. ``irq`` falls within 8
   ``hclk`` cycles. Every lane loses its lock. After the release each lane
   locks at its first marker and each link comes up at the next aligned marker
   pair.

``lane<n>_rst_n``
   The words of lane n are ignored, its lock bit in PORT_STATUS clears and
   ``crd<p>_link_up`` of its port falls within 8 core cycles. The port
   discards its partial and stored flits as at any link loss. Other ports, the
   drain and the registers are not affected, and rows already staged drain as
   usual. After the release the lane locks at its first marker, and
   ``crd<p>_link_up`` rises at the next aligned marker pair that comes at
   least 64 core cycles after its fall (section 8.2), within 2,100 word times
   of the release for a stream that keeps section 4.2. The other lane
   may overflow while it waits for that pair, so the deskew error count of the
   port may rise before the link comes up. The same holds after a core reset.

``hresetn``
   ``hreadyout`` is high, ``hresp`` is OKAY and transfers are ignored. A
   transfer in progress at the fall is abandoned, and a write may or may not
   have taken effect. The core domain is not affected, and ``irq`` keeps
   showing its interrupt state. The slave takes transfers from the third
   rising edge of ``hclk`` after ``hresetn`` rises, and transfers at the first
   two edges are ignored.

13.3 AHB-Lite around a core reset
---------------------------------

The response to a legal transfer depends on when its address phase falls, as
listed below. No transfer waits longer than 16 ``hclk`` cycles.

+----------------------------------------------------------------+--------------------+
| Address phase                                                  | Response           |
+================================================================+====================+
| In progress when ``core_rst_n`` falls, or within 5 ``hclk``    | OKAY or ERROR      |
| cycles after the fall                                          |                    |
+----------------------------------------------------------------+--------------------+
| Later, while ``core_rst_n`` is low                             | ERROR, no effect   |
+----------------------------------------------------------------+--------------------+
| First or second rising edge of ``hclk`` after ``core_rst_n``   | ERROR, no effect   |
| rises                                                          |                    |
+----------------------------------------------------------------+--------------------+
| Third to seventh edge after the rise                           | OKAY or ERROR      |
+----------------------------------------------------------------+--------------------+
| Eighth edge after the rise and later                           | OKAY               |
+----------------------------------------------------------------+--------------------+

14 Simultaneous requests
========================

Where two requests meet on one address or resource, the outcome is as listed
below.

+----------------------------------------------+----------------------------------------------------+
| Case                                         | Outcome                                            |
+==============================================+====================================================+
| Staging write of one row and drain read of   | Both take place. A row is read no earlier than the |
| another row of the same port in one cycle    | cycle after its write.                             |
+----------------------------------------------+----------------------------------------------------+
| Staging writes of several ports in one cycle | Independent, because each port has its own SRAMs.  |
+----------------------------------------------+----------------------------------------------------+
| Rows of both ports of a channel are valid    | One row per cycle, in the order of section 9.4.    |
+----------------------------------------------+----------------------------------------------------+
| Two to four channels accept beats of one     | All enter the count at the same edge. If they      |
| copy in one cycle                            | bring it to the length, done is set at the next    |
|                                              | edge (section 10).                                 |
+----------------------------------------------+----------------------------------------------------+
| A slot is freed by its 32nd read and by      | One ``crd<p>_slot`` pulse for the slot.            |
| ABORT or SLOT_RELEASE in the same cycle      |                                                    |
+----------------------------------------------+----------------------------------------------------+
| ABORT and SLOT_RELEASE of the same slot      | Served in AHB order. The first frees the slot, and |
|                                              | a later release returns a second credit.           |
+----------------------------------------------+----------------------------------------------------+
| Staging write into a slot in the cycle in    | The write is discarded.                            |
| which ABORT or SLOT_RELEASE frees it         |                                                    |
+----------------------------------------------+----------------------------------------------------+
| Staging write into a slot after its          | A new allocation, written and drained as usual.    |
| ``crd<p>_slot`` pulse                        |                                                    |
+----------------------------------------------+----------------------------------------------------+
| IRQ_STATUS clear of bit i at the edge at     | The bit stays set, and ``irq`` stays high if the   |
| which copy i sets it                         | bit is enabled.                                    |
+----------------------------------------------+----------------------------------------------------+
| IRQ_ENABLE write at the edge at which a copy | ``irq`` follows the new status and enable.         |
| sets its IRQ_STATUS bit                      |                                                    |
+----------------------------------------------+----------------------------------------------------+
| COPY_LEN write of copy i while beats of copy | The count restarts at 0 at the edge of the write,  |
| i are accepted                               | and no beat accepted before that edge is counted.  |
|                                              | Beats accepted at that edge and later count        |
|                                              | against the new length.                            |
+----------------------------------------------+----------------------------------------------------+
| COPY_BASE write while beats of the copy are  | Rows read from staging after the write carry the   |
| in the drain                                 | new base. LO and HI change separately.             |
+----------------------------------------------+----------------------------------------------------+
| ABORT of copy i while a beat of copy i is    | That beat is accepted and counted, and the others  |
| presented                                    | are dropped.                                       |
+----------------------------------------------+----------------------------------------------------+
| ABORT while an abort is busy                 | The write is ignored.                              |
+----------------------------------------------+----------------------------------------------------+
| PORT_STATUS write and an error in the same   | The counters are cleared and that error is not     |
| cycle                                        | counted.                                           |
+----------------------------------------------+----------------------------------------------------+
| CRC drop and flit release in one cycle       | Two credits, in successive cycles.                 |
+----------------------------------------------+----------------------------------------------------+
| Credits due when the link goes down          | Dropped. ``crd<p>_flit`` is low while              |
|                                              | ``crd<p>_link_up`` is low.                         |
+----------------------------------------------+----------------------------------------------------+
| Marker on one lane and a data word on the    | Deskew error, and the link goes down.              |
| other                                        |                                                    |
+----------------------------------------------+----------------------------------------------------+
| Marker pair during a partial flit            | The partial flit is discarded without a count or a |
|                                              | credit.                                            |
+----------------------------------------------+----------------------------------------------------+
| Read of a counter or status while it changes | The value at the core edge at which the read is    |
|                                              | served.                                            |
+----------------------------------------------+----------------------------------------------------+
| AHB transfer during or right after a reset   | As in sections 13.2 and 13.3.                      |
+----------------------------------------------+----------------------------------------------------+

15 Performance figures
======================

15.1 Latency
------------

The latency of a flit is measured from t_last, the rising edge of the lane
clock at the top pins that samples the last word of the flit on the later of
the two lanes, to t_write, the core edge at which the SRAM samples the staging
write of the first block of the flit. On a channel that holds no other row,
t_write is DRAIN_LATENCY = 7 core cycles before the edge that loads the beat
into the output register (section 9.3). The latency in core cycles is
(t_write − t_last) divided by the period of ``core_clk``. It is measured with
the decoder of the port idle, so that no earlier flit delays it. The
specification's bound is 22 core cycles, and the testbench prints the largest
latency of its contention-free runs as ``FIGURE latency_cycles``.

15.2 Throughput
---------------

The port data rate is the number of flits that a port accepts with a good CRC,
times 512 bits, divided by the length of the measuring window. The window
starts once every port has taken 64 flits and lasts at least 10 µs. In the
sustained workload every transmitter sends at the full lane rate whenever it
holds a flit credit and a slot, ``fab<c>_ready`` stays high and every channel
pair carries a mean expansion of 1.25, which is 80 decoded bytes per 64-byte
flit. Each transmitter sends the flits of a chunk back to back, and begins a
chunk only after the last flit of the one before. Every lane clock runs at a fixed offset from 830.08 MHz within ±300 ppm,
drawn from the seed. The testbench prints the lowest port data rate, in Gb/s,
as ``FIGURE port_gbps``. The specification's goal is at least 106.0 Gb/s,
against 106.15 Gb/s of flits that the lanes carry at 830.08 MHz with markers
every 1025 words, or 106.11 Gb/s at −300 ppm.

=====================================================================
rtl-repairs-1: marker search, lost flits, stray markers and the bench
=====================================================================

Four faults of the port were reported against the frozen RTL, each with
its input and the output seen. The bench, written from the
specification, gained one run for each; three failed on the old RTL, and
every run passes on the repaired one. The repairs change the partition,
so both levels are laid out again (runs port-route-5 and top-route-7).

1 Bench runs on the old RTL
===========================

``signoff run signoff/dce_top.toml --only lock,design,bench`` (and the
same at the partition) on the RTL of commit ``312a9a2`` with the new
runs::

    marker_pairs   BENCH FAIL port 7: link rose on a false pair, the last markers
                   sent are stream words 0 on lane a and 1024 on lane b
    crc_last_flit  BENCH FAIL port 3: 1 flit credits not back 300 cycles after
                   the last flit, whose CRC failed
    cut_flit       BENCH FAIL channel 0: beat of a discarded block at offset
                   0x17e0 of copy 2 (block 31 of chunk 5): A's four payload
                   words, then 0x00000001 and zeros
    uneven_pairs   passes, 106.035 to 106.240 Gb/s on every port

Run alone, the cases of ``marker_pairs`` failed as reported: after a lane
reset of 1.8 to 3 us the link fell once more after its rise with
PORT_STATUS 0x01000003 and the next copy got no block, and after a
16-cycle reset at the other lane's marker PORT_STATUS read 0x01000003 at
the rise.

2 Repairs
=========

=================================  ===============================================
Fault                              Repair
=================================  ===============================================
stale marker paired after a lane   the search drops a head marker that has waited
reset, lock loss, deskew error or  MARKER_WAIT core cycles (15 at EB_DEPTH 12, 31
skewed power-up                    at 24, Interface section 4.4); reset leaves
                                   both lanes expired; a deskew error takes both
                                   heads
CRC drop of the flit that          the window flags the next flit as dropped when
finishes a code                    the FIFO's lost flag is set with nothing stored,
                                   and the loop releases the spanning head with
                                   its credit
flit cut by a marker pair          a pair that finds the beat count not at 0 sets
                                   the FIFO's lost flag as a CRC drop does, at the
                                   stage of a checked flit
stray marker                       the lane also counts from the last marker
                                   within the spacing, so a stray marker costs one
                                   miss (Interface section 4.3)
=================================  ===============================================

The stray-marker repair was not in the report. With the first three
repairs, ``marker_pairs`` still failed on ports 5 and 6 (a data word
turned into a marker, an extra marker on lane a): the stray marker and
the true marker spaced from it were two misses, the transmitter's early
pair after the relink the third, and lane a dropped its lock. A first
form that simply did not restart the count at a stray marker broke five
other runs (a marker stream whose phase the transmitter shifts then
missed three times), so the second count was added beside the first.
Interface section 12.3 step 2 now tells software to restart a link whose
credits stay short after a cut flit, which returns no credit.

Scratch stimulus on the partition alone, six marker intervals of traffic
after each fault (outside the repository):

=====================================  =========================  =========================
Case                                   Old RTL                    Repaired
=====================================  =========================  =========================
lane a reset 1.8 or 5 us               1 to 11 deskew errors,     0 errors, 6,371 to 6,844
                                       link down, 3 rows          rows
16-cycle reset                         10 errors, 658 rows        0 errors, 6,474 rows
lane b 18 words ahead, EB_DEPTH 24     link down, 0 rows          up at 2.50 us, 5,762 rows
CRC drop of the finishing flit         20 of 21 credits           21 of 21
cut flit                               row 0x3F written           row 0x3F not written
=====================================  =========================  =========================

3 Bench faults found on the way
===============================

Every check of the new runs after their first failure had only been
reasoned from the specification. On the repaired RTL the recovery step
of ``marker_pairs`` stopped the transmitter in the middle of a chunk, so
the last flit's code continued into a flit never sent and, as
Interface section 8.1 allows, kept its credit; the bench now lets the
chunk in flight finish first. Two more faults of the bench were found
against Interface section 15.2: the transmitter model kept its lanes
within two words by count, and where two lane edges fell within a
picosecond of each other both lanes lost a word at every swap (26 and
27 words in the window on one forced case, 105.830 Gb/s; 106.189 after
the lanes were paced by edge time), and the throughput was counted as
blocks accepted at the fabric instead of flits taken with a good CRC at
the pins. With both mended the lowest port reads 106.14 Gb/s (106.086
before). The reset_min run's watchdog went from 15 to 20 us, since the
new pacing moved three swept ports to a fall just ahead of a marker pair.

4 Uneven pairs
==============

The throughput fault of an unevenly split pair (105.2 to 106.1 Gb/s on
the heavy port, up to 59 waits for a slot credit) was not reproduced.
The bench's ``uneven_pairs`` run gives every port 106.035 to 106.240 Gb/s
with no wait for a slot or flit credit, and a scratch copy of the
workload with the same splits over 16 seeds each (outside the
repository) never waited for a slot credit: the heavy port held a slot
at most 90 cycles of the 164 that four slots allow, with at most 14 rows
queued in staging. Its runs under 106.0 Gb/s (2 or 3 of 16 on every
split, the uniform workload too) came from the transmitter model, which
on one seed dropped lane_valid on both lanes for about 26 words although
it held credits and a slot, and from counting at the fabric where
Interface section 15.2 counts flits the port accepts. An oldest-slot-first
read order changed nothing measurable (11 of 80 runs under 106.0 before
and after) and was not kept. The read order and Interface section 9.4
are unchanged.

5 Not run or open
=================

- The uneven-pair fault is open as not reproduced; the bench's figure
  keeps about 0.035 Gb/s of margin.
- A flit lost whole (exactly four beats on both lanes) is not detected
  until the next marker, after the flits behind it are decoded.
- The ``deskew`` run passes on the stimulus seed that sign-off runs, and
  fails on seed 2 (``+seed=2``) on the bench before and after this work,
  and on seeds 3 and 4 after it: when lane b is silenced for the overflow
  step, every link falls at once and PORT_STATUS reads 0x00000003, with
  no deskew error. The cause was not found.
- Mutants at the top are caught 26 of 30, exactly the number needed.

=====================================
mutants-2: mutant check of the bench
=====================================

The top-level bench was extended for the survivors of mutants-1 and run again
through the sign-off tool's mutant check at both levels, on the RTL of the
working tree before the top's reset tree was rebuilt. The bench is written
from the specification alone, so every new check states an interface rule.

1 Changes
=========

Every port now parks a marker in each elastic buffer before the core reset and
checks error counts, lock, the link and the next copy's data after it. The
deskew run makes lane a, then lane b, lead by eight words on every port. A new
``scan_clock`` run sets ``scan_mode`` with the functional clocks stopped and
has every port link and deliver a chunk. A link fall without a cause fails
every run that gives none. Transmitters start 40 ``hclk`` cycles after the
resets, and several quiet periods and chunk counts were cut, so the twelve runs
take 28.8 s together (53 to 55 s before).

2 Results
=========

The caught counts are listed below against the bars.

============================  ===========  ===========  =====
Draw                          mutants-1    mutants-2    Bar
============================  ===========  ===========  =====
dce_top, all modules (30)     25           25           26
dce_top, control logic (20)   19           18           14
dce_port, all modules (30)    28           28           26
dce_port, control logic (20)  15           15           14
============================  ===========  ===========  =====

The draw moved with the RTL of the top, so three survivors of mutants-1 are
drawn again and two are new. The read-pointer synchronizer bit and the scan
clock mux input of mutants-1 are caught in replays of their own builds but not
drawn this time.

3 Survivors
===========

Five mutants of the full draw survive. Each was replayed against the new
checks, and none changes what an interface rule lets the bench see::

    port 3, lane b read side not held by the core reset
        the read pointer drains the stale entries and rejoins the write
        pointer before either lane locks again
    port 6, core reset into the lane a reset synchronizer
        the reset arrives one cycle late, and the link falls within the
        same eight cycles with and without it
    staging SRAM write enable stuck at 1 (port 0)
        the write stage holds its last row and data, so the extra writes
        store what is already there
    port 1, reset value of the deskew marker-pair flag
        the link comes up at the marker pair that locked the lanes or at the
        next one, and both are correct
    port 3, status code error flag without its reset
        its input is zero throughout the reset

The item stays open in ``signoff/pending``. The bench was not run at gate
level, and the mutant check was not repeated after the last two small bench
edits (a variable moved into a function, one settle value).

4 After the reset tree (mutants-3)
==================================

The check was repeated on the RTL with the top's reset tree and the units'
own command copies (commit ``b19439b``): the bench passes, coverage at the
top reads 99.6% of lines and 98.9% of branches, and the mutant check catches
24 of 30 in the full draw and at least 14 of 20 in the control draw. The
draw moved again. One new survivor inverts the reset value of bit 12 of a
drain channel's command copy (``dce_local_copy`` in ``u_drain3``). That bit
is the top bit of the abort copy ID, which is used only with the abort flag
of the same register, and the register is loaded in every cycle after the
reset (read in ``rtl/top/dce_drain.sv``). The other five are those of
section 3.

5 After the stall rework (top-place-5)
======================================

On the RTL of top-place-5 the check first found a combinational loop in the
proof model, from the output stage's skid live bits, which were assigned
through computed indices without a default. Yosys's ``check`` reported the
same eight loops::

    Warning: found logic loop in module dce_top:
        cell $36892 ($bwmux) source: rtl/top/dce_drain_output.sv:115.5-115.79

The bits now get a default of 0 first, ``check`` finds no loop, and the
bench passes. The mutant check then catches 23 of 30 in the full draw (one
more proved equivalent, one set aside by the tool's RAM rule) and passes the
control draw. The new survivor holds ``take_skid`` at 0 in the skid count
that sets ``hold``, so a beat leaving the skid is counted as staying. That
only stalls the spine one cycle longer when the skid drains, which the bench
cannot see: its throughput run keeps the fabric ready high, and the random
ready run checks order and counts but not throughput. The item stays open.

6 Throughput and reset checks (mutants-4)
=========================================

On the frozen RTL the bench gained three kinds of check, each taken from the
specification and the interface, never from a mutant:

- ``ready_random`` predicts ``fab<c>_valid`` at every edge from a model of
  the output register and its skid (Dassie-CE Specification, section 3.2),
  with every slot staged and each channel's ready random at 30, 45, 60 and
  75%, until the last six rows.
- The link may rise only at an aligned marker pair (Dassie-CE Interface,
  section 8.2), and after each reset it must be up at the first pair that
  comes after its 64 low cycles.
- ``reset_min`` adds a core reset of minimum length with markers 8 to 15 word
  times after the release, lane a and then lane b of every port reset in
  mid-flit, and all resets together, each followed by checks of lock,
  aligned and link bits, error counts, a chunk on every port and the return
  of every credit within 300 cycles.

The bench now starts the transmitter with the interface's 11 flit credits.
The figures are those of ``signoff run`` with ``-j 4``.

=======================================  ==========  ==========
Figure                                   mutants-3   mutants-4
=======================================  ==========  ==========
bench runs, time together                12, 28.8 s  12, 29.8 s
top mutants, full draw (26 needed)       23 of 30    25 of 30
top mutants, control draw (14 needed)    passes      19 of 20
partition mutants, full / control        28 / 15     28 / 15
=======================================  ==========  ==========

The throughput check catches the skid count survivor and the link checks
catch the deskew marker flag. The five left are listed in
``signoff/pending``: none changes what an interface rule lets the pins see.
The interface leaves open when a lane is out of reset after a core reset,
so the margins of 6 and 8 word times before the first marker pair are the
bench's own. Gate-level simulation of the new checks was not run.

7 After the sliced output register (mutants-5)
==============================================

On the RTL of commit ``f5ef0b4`` (the output register with a clock gate for
every 38 bits) and the bench with the hand-off phase of ``crc_abort``
(commit ``bbb52df``), ``signoff run --only lock,design,bench,coverage,mutants
-j 4`` catches 26 of 30 in the full draw (one more proved equivalent) and 19
of 20 in the control draw, so the check passes, and the pending row is
removed. The new phase catches the inverted reset value of bit 12 of a
drain channel's command copy (``u_drain3``), a survivor since mutants-3:
its copies 24 to 27 are aborted with that bit set. The four survivors left
are four of the five of section 3 (the deskew marker-pair flag has been
caught since mutants-4): the lane b read side of port 3 not held by the
core reset, the core reset synchronizer into port 6's lane a without its
reset, the staging SRAM write enable stuck at 1, and the reset of the
status code error flag of staging 3.

=======================================  ==========  ==========
Figure                                   mutants-4   mutants-5
=======================================  ==========  ==========
top mutants, full draw (26 needed)       25 of 30    26 of 30
top mutants, control draw (14 needed)    19 of 20    19 of 20
=======================================  ==========  ==========

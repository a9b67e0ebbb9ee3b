=====================================
mutants-1: mutant check of the bench
=====================================

The mutant check of the sign-off tool drew 30 mutants over all modules and 20
in control logic from the RTL as the top's bench sees it, and ran the
top-level bench on each. Three rounds were run on the same draw, each after
the bench gained checks for the survivors of the round before (bench of
commits eff78bb, 147e5a2 and 4a4da8e). The bench is written from the
specification alone, so every new check states an interface rule.

1 Results
=========

The caught counts of the three rounds are listed below against the bars.

==========================================  =========  =========  =========  =====
Draw                                        Round 1    Round 2    Round 3    Bar
==========================================  =========  =========  =========  =====
all modules (30)                            23         24         25         26
control logic (20)                          at least   at least   19         14
                                            14         14
==========================================  =========  =========  =========  =====

Round 2 added reads of COPY_STATUS and IRQ_STATUS before completion, a lane
overflow, three missed markers, the 64-cycle minimum low time of
``crd<p>_link_up`` and the PORT_CONTROL reset value, on one port each. Round 3
applied them to every port and every copy ID, because each mutant sits in one
instance (one port, one copy ID).

2 Survivors
===========

Five mutants of the full draw survive, each described by what it changes::

    rtl/port/dce_port.sv:139         lane b read side of port 3 not held by the core reset
    rtl/common/dce_reset_sync.sv:15  core reset into lane a of port 6 never asserted
    rtl/common/dce_sync.sv:17        one bit of lane a's read-pointer synchronizer of port 5 stuck
    rtl/common/dce_clock_mux.sv:14   scan clock of a clock mux stuck at 1 (func mode)
    rtl/top/dce_staging_ram.sv:16    SRAM write enable stuck at 1

The first two need a core reset that lands while the buffer pointers stand
where a missed reset shows: the bench's core_reset run picks that moment with
the pointer positions taken modulo 32, which fits a depth of 16 and not the
depth of 12 that is built. The third shows only in the overflow flag of that
lane at the exact occupancy where the stuck bit matters. The last two change
nothing that the interface lets a functional bench see in func mode.

3 Weaknesses found
==================

While writing the overflow check, the link of ports 0 and 2 fell with lane b
silent and no lead on lane a, while PORT_STATUS showed both lanes locked and no
deskew count. The interface gives no cause for such a fall, so this is listed
as a possible design fault that no run covers yet. A lane b overflow step
timed out in the bench and is not checked on any port.

4 Partition
===========

The partition's own draw (from its RTL, tested where it stands in the top's
bench) passes: 28 of 30 over all modules and 15 of 20 in control logic, with
the bench of round 3 in progress.

5 Not met
=========

The mutant check fails (25 of 30 against 26). The bench's eleven runs take 53 s
together on a loaded machine, over the 40 s that the bench rules set.

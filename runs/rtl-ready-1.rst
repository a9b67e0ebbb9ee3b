==============================================================
rtl-ready-1: output register gates sliced for the ready input
==============================================================

The sign-off run of the routed top of top-route-4 read its worst setup
slack from the fabric's ready input into the enable of the output
register's clock gate::

    setup/func/SS  -54.0 ps  fab1_ready -> u_drain1.u_output/u_output.u_gate.u_icg/ENA
                   -19.0 ps  fab0_ready -> channel 0's output clock gate enable
                   -16.1 ps  fab3_ready -> skid_live
                    -8.0 ps  fab1_ready -> fab_valid

The ready input counts from the mean clock arrival at the registers, and
the output register's single clock gate drove all 302 of its flops, so the
tree put the gate about 200 ps ahead of them. The enable therefore had
about 200 ps less than a register input of the same stage.

1 Change
========

The output register (``dce_drain_output``) is now a
``dce_sliced_register``: one clock gate for every 38 bits, eight in all,
each with the enable of the old gate. The skid registers and every other
gated register keep their single gate and their instance names. The bench
passes with the same figures (``signoff run --only lock,design,bench``,
33 of 33 items, port rate 106.14 Gb/s, latency 15.56 cycles).
``scripts/sliced_register/prove.sh`` proves the sliced register equal to
the single-gate one bit for bit with Yosys's SAT solver, the gates
modelled as load enables, and fails on a copy whose fourth slice starts one
bit late.

2 Trial dropped
===============

The first form of the change also formed the next state of the skid,
``fab_valid`` and ``hold`` for both values of ready and selected it in a
kept module, so that ready passed only the select. The bench passed with
the same figures, and a 16-cycle bounded proof from reset found that
output stage equal to the old one. Placed on the partition's post-tree
views, it read −108.8 ps at the slow corner, on the paths from the spine
stage's beat tag and valid through the drop compares into ``skid_live``,
which now passed the select (two gates, 63 ps) ahead of the reset gate::

    -108.8  19 levels  u_drain2.u_spine_stage.u_beat.gen_inverted.q_n[261] -> u_drain2.u_output/skid_live[1]/D
     -91.3  10 levels  u_drain3.u_spine_stage.out_valid -> u_drain3.u_output/skid_live[1]/D

Those paths arrive as late as the ready input (about 670 ps at the output
stage on placement parasitics), so the select moved the miss rather than
removing it, and the queue logic went back to its frozen form. Its mutant
check drew a new survivor in the duplicated logic (the load term of the
ready-low copy stuck at 0), which showed a gap in the bench: a fabric that
raises ready only after valid, with the skid's older beat dropped at the
hand-off edge. That case is now part of the bench (section 3).

3 Bench
=======

The bench, written from the specification, gained a phase at the end of
``crc_abort``. Each channel carries a long copy on one port of its pair
and a series of two-chunk copies on the other, so that the two ports'
beats alternate in the skid, under a fabric that raises ready only after
valid (30%). Each short copy is cut by an ABORT or a SLOT_RELEASE at a
random cycle. The bench measures once, on a backlog drained at one beat
per cycle, the edge at which a cut takes effect at the output (its slot
credit follows two edges later on every channel, for both kinds), and
then checks that no beat of a cut copy is presented from that edge on,
that every beat of the long copies is written exactly once, that the copy
status counts the accepted beats, and that every channel drains. Valid
low for over 200 cycles with beats still due fails as a deadlock.

With the committed seed, 74 cuts land (38 aborts, 36 releases), 18 of
them at an edge where valid and ready are both high, 8 of those handing
off a beat of the long copy. The pins cannot show whether the skid held
two beats at those edges. A copy of the bench in which channel 1's fabric
no longer sees valid after the third round fails with
``channel 1: deadlock, valid low for 201 cycles``. The twelve runs take
22.3 s together (15.8 s before, on a less loaded machine), ``crc_abort``
3.5 s.

=====================================================================
top-eco-2: hold ECO on the routed top-route-3, stopped in its route
=====================================================================

``make top-eco`` (its recipe run alone, since the global route's inputs
changed after top-route-3 was routed) on the final database of top-route-3,
on 8 threads.

The repair read fast hold −44.07 ps on 774 endpoints and setup −48.44 ps,
found 1,118 endpoints under its 5 ps margin, and ended with 1,232 new or
resized cells (673 hold buffers) and hold +8.01 ps with the new nets on
estimated wires, setup unchanged, in about 15 min.

Its detailed route then stopped three times:

1. ``DRT-1231``: pin ``u_staging0.u_slots.gen_tag[0].u_tag.q[16]/SE`` of an
   untouched net had no access point left. The script now catches the
   error, reads the pin from the router's log, and routes that pin's net
   again; the next attempt did so in its first round.
2. The second attempt was killed by the kernel for memory, beside two
   sign-off runs.
3. The third attempt's first router iteration took 80 min and left 5,801
   markers (shorts 2,407, spacing 1,316, end-of-line keep-out 1,289, on
   M2 to M4 mostly), far more than the 2,373 rerouted nets would explain:
   the router does not keep to the touched nets here, as it did not on
   the partition either (one buffer there gave 463 markers in its first
   iteration on one thread). It was stopped there, since it could not end
   within the session.

So the ECO in its present form costs about a full detailed route and has
no result. Its causes (pin access worked out again, or guides of untouched
nets changed by the incremental global route, 11 of 130 sampled in trial
top-grt-hold-1) are not traced yet. Hold is repaired after global route
in the next rebuild instead (trial top-grt-hold-1).

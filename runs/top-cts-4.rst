=====================================================
top-cts-4: tree repeaters every 50 um instead of 100
=====================================================

Trial on the placement of top-route-2 (``build/top_t2``, 4 threads): the
top's tree built with ``CTS_BUF_DISTANCE`` = 50 on the command line,
everything else as in ``flow/dce_top/backend.mk``, then routed globally in
a session of its own with the flow's layer settings. The same probe ran on
top-route-2's own tree (``CTS_BUF_DISTANCE`` = 100). The question was
whether shorter unbuffered branches keep the gated registers' clocks from
drifting late on global-route parasitics, which caused top-route-2's hold
misses after routing.

Clock arrival at the slow corner from the core clock pin, in ps, on the
placement estimate the tree was built on and on global-route parasitics:

=============================  ==========================  ==========================
Sinks                          distance 100 (top-route-2)  distance 50 (top-cts-4)
=============================  ==========================  ==========================
placement: direct registers    517 to 678, mean 580        537 to 697, mean 576
placement: gated registers     612 to 793, mean 725        620 to 773, mean 709
placement: all top registers   517 to 793                  537 to 773
global route: direct           526 to 733, mean 597        550 to 720, mean 594
global route: gated            625 to 876, mean 761,       636 to 867, mean 750,
                               p95 869                     p95 861
global route: worst hold, FF   −66.1 ps, TNS −23.4 ns      −73.1 ps, TNS −33.4 ns
=============================  ==========================  ==========================

Both trees were hold-repaired after the tree at a margin of 5 ps on the
placement estimate (worst left −27.7 and −17.5 ps on scan hops). The
shorter repeater distance narrows the placed spread by 40 ps, but on the
global route the gated registers drift as late as before (p95 +86 and
+92 ps), and hold at the fast corner is worse. The drift comes from the
gated subtrees and their leaf nets in the crowded bands, not only from the
long branch of top-route-2's worst path. ``CTS_BUF_DISTANCE`` stays at
100 um; the tree took 66 min instead of 47 (4 threads instead of 8).

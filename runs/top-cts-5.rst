=====================================================================
top-cts-5: clock gates moved up the tree (trial, not taken)
=====================================================================

The top's registers behind clock gates are clocked about 140 ps after the
ungated ones, because the tree builder takes each gate as a plain sink and
the gate and its own subtree add their delay below it. This trial moved
each gate's clock pin up the tree instead, without new cells, to see how
far that alone balances the two kinds of register. It ran on the placement
of top-route-2 (commit ``0675db4``), with the tree only and no repair, in a
build folder of its own. The script is not part of the flow.

1 Method
========

After the tree was built, the mean clock arrival of the ungated core_clk
registers was taken at the slow corner on placement parasitics. For each of
the 161 gates, the delay from its clock pin to its registers was measured,
and its clock pin was moved to the tree net, on its own path to the root,
whose driver's arrival came nearest to that mean less the gate's delay.
Tree buffers left without a load were removed (14). Two clock options were
also tried and dropped: ``-balance_levels`` is obsolete in this version of
the tree builder (``CTS-0132``) and changed nothing.

2 Result
========

The clock arrivals at the slow corner, on placement parasitics, are listed
below in ps.

=====================  =====================  =====================
Sinks                  tree as built          gates moved up
=====================  =====================  =====================
clock gates (161)      mean 589.4, p95 633.9  mean 661.2, p95 796.0
ungated registers      mean 579.7, p95 622.7  mean 654.3, p95 801.8
gated registers        mean 723.8, p95 784.5  mean 751.6, p95 931.8
worst setup / hold     −125.0 / −84.4         −214.1 / −217.5
=====================  =====================  =====================

Every group got later and spread wider. The 161 gate pins landed on the
few long nets near the root, whose load and wire then slowed the whole tree
below them, and the worst setup path now ended at a gate's enable
(``u_drain0.u_output/u_output.u_gate.u_icg/ENA``). Moving a gate up only
works with a driver of its own at the new tap, which this trial did not
build. The tree was left as it is.

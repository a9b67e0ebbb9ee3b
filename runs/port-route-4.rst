=================================================
port-route-4: dce_port with wider repair margins
=================================================

The partition was rebuilt from global placement with the committed flow and
taken to GDS and its views (``make port-final port-views``, ORFS, 6 threads).
Against port-route-3 only two settings of ``flow/dce_port/backend.mk``
changed: ``SLEW_MARGIN`` from 10 to 30% and ``HOLD_SLACK_MARGIN`` from 5 to
15 ps. The picture shows the routed partition.

.. image:: img/port-route-4.png
   :width: 600

1 Cause
=======

In port-route-3 three pins on long scan and logic nets came out of routing
up to 43 ps over the 320 ps slew limit. Their routed slew was up to 26% above
the global-route estimate, antenna diodes included, so the 10% margin of the
repair after global route did not cover them. One shift-mode path missed
hold by 2.9 ps at the fast corner after a repair with a 5 ps margin.

2 Flow
======

The tree's repair inserted 3,238 hold buffers and the shift-mode repair
after it 465 more. The repair after global route found 40 nets over the
narrower slew target::

    repair_design -verbose -slew_margin 30
    [INFO RSZ-0034] Found 40 slew violations.
    [INFO RSZ-0038] Inserted 79 buffers in 40 nets.

Global route ended without overflow at 32,300 cells (taps included), and
detailed routing clean after 2 h 20 min on 6 threads (12,682, 1,377, 54, 16,
7 and 0 violations).

3 Sign-off
==========

The full run (``signoff run signoff/dce_port.toml -j 4 --record``, 32
minutes) passed 24 checks. Slew now passes at every pin. It failed
``electrical`` only because the two slew rows of ``signoff/pending`` had
nothing left to cover, and those rows are removed. It failed ``slack`` on
three hold endpoints by less than 2 ps::

    fail hold/func/FF: -0.000241 ns, u_flit_check.g_slot[3].beat[60]$_DFF_P_/QN
         to u_lane_a_buffer.u_wr_gray_sync.meta[4]$_DFF_P_/SI; 1 of 20438 endpoints miss
    fail hold/shift/FF: -0.001679 ns, u_lane_a_buffer.g_entry[8].word[64]$_DFF_P_/QN
         to u_deskew.held[0]$_SDFF_PN0_/D; 2 of 30729 endpoints miss

The flow repaired hold with a 15 ps margin on placement parasitics after the
tree, so these paths read 15 to 17 ps shorter after routing. They are listed
in ``signoff/pending`` and are the first candidates for a routed ECO. The
figures, in ps, are written to ``runs/signoff.csv``.

============  ==============  ==============  ==============  ==============
Mode, corner  Setup, route-3  Setup, route-4  Hold, route-3   Hold, route-4
============  ==============  ==============  ==============  ==============
func, SS      +34.1           +18.3           +14.4           +29.8
func, TT      +88.6           +86.7           +6.8            +13.6
func, FF      +114.3          +113.1          +0.5            −0.24
shift, SS     +562.1          +565.9          +14.4           +29.8
shift, FF     −               +582.4          −2.9            −1.7
============  ==============  ==============  ==============  ==============

IR drop reads 0.27% (1.0% allowed at this level) and power 12.09 mW on the
workload. Coverage, bench, gate-level simulation, equivalence, DRC, LVS,
crossings, clocks and the mutant check pass. The die is 9,708.2 um\ :sup:`2`
and the synthesized netlist holds 26,365 cells by the tool's count.

4 Second full run
=================

With the two slew rows removed from ``signoff/pending`` and the three hold
endpoints listed, the full run was repeated without ``--record`` (``-j 4``,
35 minutes). It passed 26 checks, among them ``record`` against the figures
above, and the verdict was::

    SIGNOFF OPEN dce_port (not signed off): 26 passed; open: slack; not applicable:
    frozen, macros, antenna, rebuilt, levels, goals, faults

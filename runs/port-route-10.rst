=====================================================================
port-route-10: the partition with the routing repair in its ECO
=====================================================================

The partition was laid out again from synthesis on a new machine, whose
build folder started empty (``make port-early-views``, ``make
port-final``, ``make port-eco``, ``make port-views``, 8 threads), on the
RTL of commit ``1d0aec2`` and the flow of commit ``638bdfb``. Up to the
V1 repair it is port-route-9 again: the same five router cuts, the same
DRT-1231 retry on ``net2842``, and the same sign-off figures to the last
digit (``runs/signoff.csv`` unchanged by ``--record``). What is new is the
routing repair at the end of the ECO (``flow/common/route_repair.tcl``).

.. image:: img/port-route-10.png
   :width: 300

1 The routing repair
====================

The router's checker read the ECO database over the whole die in three
sessions of about 1.5 minutes each (two repair rounds and the check).
Every marker it reported lay on the edge of one of its tiles, so none was
kept and no net was routed again (``route_repair_3.log``)::

    route_repair_3: left to sign-off, on a tile edge: Corner Spacing on M3 at 99.7380 13.1630 um: ...
    route_repair_3: 361 markers, 0 away from tile edges or shorts

``make route-repair-bad`` copies that database, draws the first M2
segment of one routed net again on another net
(``tests/faults/plant_short.tcl``) and runs the check, which must fail.
It did, with the flow of commit ``638bdfb`` and again with that of
commit ``16867d7`` (markers on supply wires alone left to sign-off, escaped
net names), on the planted short and its end-of-line markers (the second
run)::

    plant_short: _00001_ drawn over _00000_ on M2 from 7389 20097 to 7461 20097
    route_repair_bad: Short on M2 at 7.3800 20.0880 um:  net:_00000_ net:_00001_
    route_repair_bad: 365 markers, 4 on signal nets away from tile edges or shorts

2 Sign-off
==========

``signoff run signoff/dce_port.toml -j 6 --record``::

    SIGNOFF PASS dce_port: 27 passed
    setup_slack_ns=0.026722 hold_slack_ns=0.007986 power_mw=15.178 cell_area_um2=6236

The repair has not yet run on a routed top.

===================================================
top-place-2: dce_top on the partition's abstract
===================================================

The top was placed again (ORFS, 8 threads, commit 2c66db5) on the abstract of
the placed partition of port-place-2 (138.294 um x 70.2 um), with the L sized
for it and each drain channel's output stage moved beside its fabric pins
before repair. The picture shows the partitions (blue) in the long leg with
port 0 at the bottom, the SRAM columns (grey), staging logic (yellow), drain
channels (green) with their output stages on the east edge, the completion
counters (red) and the register file (violet) in the short leg.

.. image:: img/top-place-2.png
   :width: 300

1 Outline
=========

The die is the L with vertices (0, 0), (430.056, 0), (430.056, 200.07),
(220.536, 200.07), (220.536, 648.0) and (0, 648.0) um, 184,826 um\ :sup:`2`
(core 180,187 um\ :sup:`2` inside a 2.16 um margin). The top's cells (7,044
um\ :sup:`2`), the SRAMs (8,989 um\ :sup:`2`) and the partitions (77,666 um\
:sup:`2`) fill 52.0% of the core. The channels between partitions are 11.61 to
11.64 um.

2 Results
=========

The figures below come from the placed database with placement parasitics
and ideal clocks, at the slow corner, against top-place-1.

=======================================  ==============  ==============
Figure                                   top-place-1     top-place-2
=======================================  ==============  ==============
partition abstract                       provisional     port-place-2
cells placed (taps left out)             49,159          56,266
buffers and inverters                    12,053          19,160
SLVT share                               7.9%            7.0%
fab outputs worst slack                  −271 ps         +247 ps
credit outputs worst slack               −112 ps         +3,325 ps
hclk worst slack                         +560 ps         +528 ps
lane words into the partitions           +421.6 ps       −134 ps
``cfg_enable``, ``slot_free``            −               −155 ps
``core_rst_n`` into the partitions       −               −1,282 ps
``scan_in`` into the partitions (func)   −               −4,911 ps
=======================================  ==============  ==============

3 Cause
=======

With a real Liberty view the partition pins carry setup arcs, and three
groups of the top's func constraints no longer fit it::

    -4911.1   1 levels  scan_in[30] -> u_port7/scan_in[2]            (core_clk)
    -1282.1   9 levels  core_reset_stage[1]/QN -> u_port0/core_rst_n   (lane0_clk)
     -134.0   2 levels  lane0_data[51] -> u_port0/lane_a_data[51]     (lane0_clk)

The scan inputs are static in func mode but are timed there against the
partitions' clocks, and their long unbuffered wires to the far ports were not
repaired. The core reset enters the lane domains inside the partition through
reset synchronizers, so at the top it needs the same 600 ps crossing bound as
in the partition, not a lane-clock setup check. The lane-word and
``cfg_enable`` misses depend on the clock arrival that the view assumes at the
partition pins, which was written without a clock tree. The credit slack of
more than 3 ns suggests that those outputs are timed against the wrong clock,
which must be checked.

4 Next
======

The top's func SDC gets the scan inputs as static with a bound, the core
reset into the partitions as a bounded crossing, and a check of the clock of
the credit and status paths. The lane-word budget is judged again once the
partition has a clock tree and its view carries the real insertion delay.

5 Constraints corrected
=======================

The func SDC was then corrected as planned (scan inputs and outputs bounded by
half a scan period and not held, the reset pipeline's path into the
partitions' lane domains bounded at 600 ps and not held), and the same placed
database was timed again. The scan groups are gone. Two groups remain::

    -895.8   9 levels  core_reset_stage[1]/QN -> u_port0/core_rst_n      (core_clk)
    -152.7   2 levels  lane1_valid -> u_port0/lane_b_valid               (lane1_clk)

One flop of the reset pipeline drives the synchronous reset of about 10,000
top registers and the eight partitions, so its buffer tree is 9 levels deep
across the whole L. Synthesis merges equal registers, so a copy of the last
stage for each partition needs its own structure in the RTL or a cloned driver
in the flow. The lane-word misses of 75 to 153 ps on every lane need the
partition's view with its clock tree to be judged. The worst core_clk slack
is −895.8 ps and the TNS −288.8 ns.

6 Not checked
=============

No clock tree, routing or hold repair was run at the top. The register file's
read paths and the abort broadcast were not measured again.

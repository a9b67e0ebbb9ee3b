===================================================================
top-cts-6: port registers brought to the mean clock arrival (trial)
===================================================================

Sign-off's clock check holds every register on a port path to within 5%
of the period (47.1 ps for core_clk) of the mean arrival of all the
clock's registers, at every corner. On top-route-3 it read 120.8 ps at the
slow corner, with 922 of 1,200 port registers over, and one clock pin at
174.4 ps of slew at the typical corner against 60 ps.

Trial database
==============

The machine's build folder was empty at the start of this session, so the
partition was rebuilt from its committed flow (it went through the same
detailed-route marker counts as its recorded run, 12,682 after the first
iteration). While its detailed route ran, the top was taken through its
flow to the clock tree in a folder of its own (``build/early``), on views
of the partition written from the partition's database after its clock
tree (``make port-views PORT_VIEWS=...``), with the flow of commit
``de154ef``. This database served only to study the tree; the top's
rebuild runs on the views of the finished partition.

After the tree, at the slow corner in func mode, with placement
parasitics (a session of its own on ``4_cts.odb``, sourcing the new
``flow/dce_top/port_clocks.tcl``):

- the mean arrival of all core_clk registers was 619.4 ps;
- 1,286 registers lie on port paths. 1,176 of them are the output
  registers of the four output stages, 294 behind each stage's clock gate,
  and each stage's group lay within 4 ps of itself but +36.9, +63.6,
  +75.7 and +83.0 ps from the mean (channels 3, 2, 1, 0); 17 free port
  registers, among them the ``fab*_valid`` flags, lay 40 to 100 ps before
  it;
- one register clock pin was over 55 ps of slew: ``fab_valid`` of channel
  0, 216.4 ps, the only sink of a net of the tree's fifth level that it
  shares with nine leaf buffers 40 to 130 um away. The same pin read 174.4
  ps at the typical corner in top-route-3's sign-off run.

The script
==========

``port_clocks.tcl`` runs in ``post_cts.tcl`` after the SRAMs' clock pins
are hung on the tree and before timing repair, for core_clk and hclk, at
the slow corner:

1. a register clock pin over 55 ps gets a BUFx4 beside it
   (``PORT_CLOCK_SLEW_PS``);
2. in rounds, the clock gate of port registers later than +30 ps takes its
   clock from the input net of the buffer that drove it, one level up the
   tree; a clock gate whose port registers are earlier than −20 ps gets a
   BUFx4 ahead of its clock pin; free port registers earlier than −20 ps
   get a BUFx4 ahead of them on their leaf net.

On the trial database it ended in three rounds:

=====================================  ==================  ==================
core_clk, slow corner, placement RC    after the tree      after the script
=====================================  ==================  ==================
mean arrival                           615.6 ps            622.4 ps
worst port register from the mean      +85.1 ps            +34.3 ps
port registers outside −20 / +30 ps    1,193 of 1,286      7 of 1,286
clock gates moved up / delay buffers   −                   9 / 16
hclk, worst port register              −1.9 ps             −1.9 ps (nothing
                                                           to do)
=====================================  ==================  ==================

(The first figures follow the clock pin buffer, which moved the mean by
4 ps.) Each move up the tree brought a stage's output registers 27 to 30 ps
earlier at the first level and about 100 ps at the second; the second move
of channels 0 and 1 took them to the earliest group, 0 to 20 ps before the
mean, and added about 10 ps to the mean itself through the longer upper
net. A BUFx4 added 25 to 40 ps.

Not yet measured: the effect on setup and hold after repair, the other
corners (the window is the same 47.1 ps at each, and delays at the fast
corner are about 60% of those at the slow one), shift mode, in which all
registers run on scan_clk and the mean takes in the hclk tree, and what
routing does to these arrivals. The top's rebuild carries the script and
measures them at global route.

Shift mode
==========

Measured in the same session with the shift constraints, the scan clock's
mean arrival over the top's registers was 882.7 ps at the slow corner, and
the core registers on port paths lay as in func mode, but the 39 AHB
registers on port paths, which scan_clk reaches through the hclk entry mux
and the short hclk tree, lay 107 to 109 ps before the mean. The script's
last part puts delay buffers ahead of the scan input of the hclk entry mux,
which func mode does not pass: four BUFx4 brought those registers from
−112.6 / −109.3 ps to −16.8 / −13.5 ps from the scan clock's mean (24 ps a
buffer), with the flow's constraints, in which scan_clk reaches the top's
registers as in shift mode.

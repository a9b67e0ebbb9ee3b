==================================================================
top-route-8: the top's tree with leaves fed from a near branch
==================================================================

The top's tree stage ran again from the placement of top-cts-8 on the
final views of port-route-6 after its hold ECO (``make -o top-place
top-cts``, 8 threads, 40 min), with one change: leaf_feeds.tcl. It was not
taken to global route.

1 Cause of top-route-7's misses
===============================

Read on top-route-7's tree database (FF, placement parasitics): the
worst hold miss before repair, -102.8 ps on the scan input of
``u_staging0.u_slots.row_valid[46]``, came from a skew of 256 ps between
neighbouring registers of staging unit 0. The tree builder's H-tree gives
each branch the same number of sink clusters, and on the L the branch
``clkbuf_5_26__f_clk`` at (191, 281) um fed eleven leaves at y 40 to 66 um
through two long-wire buffers (``wire28651`` 125 ps and the leaf 144 ps at
FF on the platform's clock wire estimate), while their neighbours hung on
``clkbuf_5_0__f_clk`` at (192, 66) um. The same skew set the row-valid
setup path (launch on a late leaf, capture on a near one). In all, 44
leaves stood 60 to 131 um from their drivers.

2 Leaf feeds
============

::

    leaf_feeds: clkbuf_leaf_370_clk from wire28650 (113.6 um) to clkbuf_5_0__f_clk (28.0 um)
    leaf_feeds: removed wire28650, which drives nothing
    leaf_feeds: removed wire28651, which drives nothing
    leaf_feeds: removed clkbuf_5_26__f_clk, which drives nothing
    leaf_feeds: 44 leaves over 60 um from their driver, 31 fed from a nearer branch, 3 buffers removed

The 13 left are the drain's output slices, whose branch is the nearest.

==================================  ==================  ==================
Tree stage, SS, placement           top-route-7         top-route-8
==================================  ==================  ==================
setup before repair                 −222.6 ps (150)     −229.3 ps (147)
setup after setup repair            −24.9 ps            −4.5 ps (2)
hold endpoints before repair (FF)   2,554 (−102.8 ps)   2,277 (−86.5 ps)
hold buffers, func / shift          2,294 in all        1,492 / 764
setup after both repairs            −80.4 ps (167)      −177.6 ps (63)
==================================  ==================  ==================

3 A new fault: SRAMs on the partition branch
============================================

The setup after both repairs was lost in the shift-mode hold step. Its
worst misses before repair were −274.0 ps at the drain beat registers of
drains 1 and 3 (316 endpoints), and its 764 buffers went onto the SRAM
read data, which the func read path of the drain shares
(``u_drain3.u_read_tag.q[28]`` to ``u_drain3.u_sram_stage.u_beat.q[244]``,
−177.6 ps, through two HB4 cells of 114 and 187 ps).

The SRAM clock step had fed four SRAMs (staging 2's RAMs 0 and 1,
staging 7's RAMs 2 and 3) from the partition branch through five pads.
That branch leaves the core_clk port ahead of the top's clock mux, since
each partition muxes its own clock; in shift mode these SRAMs took the
core_clk port's clock while the drain registers took scan_clk through the
mux, 286 ps against 651 ps at FF. Feeding SRAMs from the partition branch
came with the pads of top-cts-8 (one SRAM there). The step now feeds from
the top's own tree only (run top-route-9).

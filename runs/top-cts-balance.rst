Top clock trees: balance against the tiles and the AXI clock
============================================================

``make top-cts`` at 4 threads, first on views written from the tile
flow's clock-tree database (``build/tile/6_cts.odb``, placement parasitics)
while the routed tile was not ready. Those views give the tile an insertion
delay of 177 to 227 ps at SS and 123 to 166 ps at FF on its rising edge, and
the tile's registers sit that much behind its ``clk`` pin. Figures are the
flow's own, at SS late and FF early, with placement parasitics and the clock
wires estimated on M5.

Tree builder on its own
-----------------------

The tree builder found the tiles' insertion delay in their Liberty and delayed
the register tree of ``core_clk`` with 75 delay buffers, so the spine's
registers and the tiles' own registers came out within about 60 ps of each
other. Three things were wrong:

- It served up to four tiles from one leaf buffer, some of them 120 um apart,
  which left 95 ps of slew at the tiles' clock pins at SS.
- ``axi_clk`` has 69 registers at the west end and got a tree of its own,
  150 ps deep at SS, against 565 ps for the core registers. Every path
  between the two domains then saw about 400 ps of skew::

     u_spine.u_axi_bridge.s_axi_rdata[2]$_SDFF_PP0_/D   -42.5 (VIOLATED)    setup, core to AXI
     u_spine.u_reset_pipeline.history[0]$_DFF_P_/SI     -326.7 (VIOLATED)   hold, AXI to core

- The second path runs through a scan input. Chain 8 held 53 AXI-domain flops,
  because ``scan.tcl`` compared the timer's register names with the database's,
  which escape the brackets of bus bits, so only the 16 unbracketed AXI flops
  reached chain 9.

Fixes
-----

``scan.tcl`` compares the names without the escapes. Chain 8 now holds 448
core flops and chain 9 all 67 AXI flops, the AXI reset synchronizer's two
stages aside.

``cts.tcl`` clusters at most eight registers within 30 um a leaf, and tiles in
pairs, and then gives every tile clock pin a BUFx8 of its own in the spine
beside it. One tile a cluster (``-macro_clustering_size 1``) crashed the tree
builder (signal 11 in ``writeClockNetsToDb``). After the tree, BUFx4 buffers
go in series ahead of the ``axi_clk`` tree until its mean arrival at SS is
within 10 ps of the core registers' own, which took 19 buffers. The loop
stops with an error after 60 buffers.

==========================================  ============  ============
figure                                      before        after
==========================================  ============  ============
clock pin slew at the tiles, SS             64 to 96 ps   20 to 25 ps
worst register clock pin slew, SS           77 ps         59 to 70 ps
``axi_clk`` registers, mean at SS           148 ps        537 ps
``core_clk`` spine registers, mean at SS    565 ps        530 ps
worst hold before repair, FF                -409 ps       -64 ps
tiles' registers against the spine, SS      -35 to -60    -14 to -42 ps
tiles' registers against the spine, FF      -4 to +13     0 to +18 ps
==========================================  ============  ============

The tiles sit earlier than the spine at SS and later at FF, because the top's
tree carries more wire than the tile's and its arrivals carry the 5% derate
while the tile's insertion delay from Liberty does not. This was not trimmed
by hand, since the routed tile's views change it.

Not done here
-------------

The balance figures rest on the tile's clock-tree views, not its routed
ones, and on placement parasitics. The typical corner was not loaded, so the
slew at typical, which sign-off holds to 60 ps, was not measured.

Tile clock tree: hold repair ran out of buffers
===============================================

The first ``make tile-cts`` built the tree from BUFx12f and BUFx16f in LVT,
with the clock gates as the RTL's wrapper names them (``ICGx1_ASAP7_75t_R``),
and repaired hold at FF with an 8 ps margin. Repair stopped at the resizer's
cap of 20% of the cells::

   [INFO RSZ-0046] Found 3497 endpoints with hold violations.
       final |       0 |    4458 |            0 |    +9.3% | -10.259 | -1604.417 | u_tables.gen_bank[0].gen_entry[68].base_q[4]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

Before repair, with the margin at 0, the failing endpoints fell into two
groups. Every data input (558 of them, about 21 ps short on average) has a
hold budget of 0 ps outside the tile, counted from the mean clock arrival, so
the input path needs the early-late spread of the tree plus the 10 ps
uncertainty inside. About 540 scan-chain hops between flops on different
branches were 11 ps short on average, because QN drives SI directly.

The tree made both worse. The tree builder puts the 390 clock gates on a tree
of their own and pads the free registers' tree with delay buffers to match it
(seven BUFx16f in series on ``clk_regs``). The match held at SS but not at
FF, because the RVT ``ICGx1`` slows down from FF to SS far more than the LVT
buffers do. The reference register that the port budgets count from then sat
at the early end at FF::

   140.4 ^ u_tables.gen_bank[0].gen_entry[40].base_q[0]$_DFF_P_/CLK   (reference, early)
   181.6 ^ u_ring.ring_out_data[5]$_DFF_P_/CLK                        (capture, late)
   -35.1   slack (VIOLATED)

Letting the tree leave the small gated nets unbuffered (``-clk_nets`` with
only the six gated nets of about 270 registers) spread the arrivals from 100
to 165 ps at FF and was dropped. Larger clustering of the gates did not help
either.

Fix
---

The clock stage now swaps every clock gate to ``ICGx2_ASAP7_75t_SL`` before
the tree, builds the tree from SLVT buffers (BUFx4, BUFx8 and BUFx12f, with a
BUFx16f root), repairs hold with a 6 ps margin and lets hold repair insert up
to 40% of the cell count. The tree's 1,052 buffers and 390 gates raise the
SLVT share from 9.3% of the cells after placement to 14.3% in the routed
tile, against the limit of 32%.

==================================  =================  =================
figure (placement parasitics)       first tree         SLVT tree
==================================  =================  =================
clock arrival at SS (registers)     261 to 307 ps      218 to 248 ps
clock arrival at FF (registers)     153 to 180 ps      137 to 160 ps
setup WNS at SS after the tree      -29.5 ps           -16.1 ps
hold WNS at FF after the tree       -60.8 ps           -45.7 ps
hold endpoints to repair            3,497 (8 ps)       2,236 (6 ps)
hold buffers                        4,458, stopped     3,505
setup WNS / hold WNS after repair   n/a                +5.0 / +6.0 ps
==================================  =================  =================

All hold buffers are BUFx2_ASAP7_75t_R, which the resizer rates best for
delay per area. They add about 300 um2, so the tile's cells cover about 61%
of the L after the tree, against 51.6% after placement.

Both columns come from a placement with the ring pins on M4 and M6. After
the ring pins moved to M4 alone, the same stage gave -13.1 ps and -45.6 ps
after the tree, 2,268 hold endpoints, 3,483 hold buffers and 1,069 clock
buffers, and +5.9 ps for both setup and hold after repair.

Not done
--------

The chains are still stitched by placement bands, not by clock branch, so
most of the 1,666 hops that fail the 6 ps margin take a buffer each. A
restitch after the tree would save most of them and was not tried.

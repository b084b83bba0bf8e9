Power grid
==========

The top's grid starts at the bumps and ends at two kinds of load: the M6
straps that every tile brings up as its supply pins, and the M1 and M2 rails
of the top's own cells in the spine, the port-buffer strips, the channels and
the end columns. VDD and VSS are built alike. M9 and M8 carry nothing but
power, M7 is shared with the top's signals outside the tiles, and the tiles
own M1 to M6 under their outline. The scripts are ``flow/top/pdn.tcl`` and
``flow/top/ir.tcl``, and the bump list is ``flow/top/bumps.tcl``.

Bumps
-----

The bumps sit on a 40 um grid centred on the die, 12 columns by 3 rows, and
alternate VDD and VSS like a checkerboard. On the 498.6 x 134.7 um die that
follows from the 116.64 x 58.32 um tile, column i is at x = 29.3 + 40 i um
and row j at y = 27.4 + 40 j um, and the bump is VDD where i + j is even.
Each rail therefore has 18 bumps. A bump's landing is taken as 16 um square.

====  ==========  =========  =========  =========  =====
row   y (um)      column 0   column 1   column 2   ...
====  ==========  =========  =========  =========  =====
2     107.4       VDD        VSS        VDD        ...
1     67.4        VSS        VDD        VSS        ...
0     27.4        VDD        VSS        VDD        ...
====  ==========  =========  =========  =========  =====

Because a column alternates nets, one strap per column could reach only some
of its bumps. Every column therefore gets a VDD strap and a VSS strap side by
side on M9, every row a VDD group and a VSS group side by side on M8, and each
bump drops only onto the strap of its own net. The floorplan must keep the
array centred: ``pdn.tcl`` stops when the array's centre is more than 1 um
from the die's, or when a bump is not where the checkerboard puts it.

Straps
------

========================  ==========  ======================  =============================================
layer                     width (um)  pitch per net (um)      placement
========================  ==========  ======================  =============================================
M9                        7 x 1.6     40                      a group of seven straps 1.1 um apart for
                                                              each net: VDD ends 0.55 um west of the
                                                              column's centre line, VSS starts 0.55 um
                                                              east of it
M8, bump rows             3 x 1.6     40                      VDD group south of the row, VSS group north,
                                                              wires 2.2 um apart, full width
M8, between rows          2 x 1.6     40                      as under the bump rows, halfway between rows
                                                              and at both die edges
M8, port-buffer strips    0.48        one pair per strip      VDD and VSS in the middle of each strip
M7, over the tiles        0.544       1.728                   VDD and VSS alternate every 0.864 um
M7, elsewhere             0.544       4.308                   a pair in the middle of every channel
M6 (tile pins)            0.288       5.4                     the tile's own straps
M2, M1                    0.018       0.54                    cell rails
========================  ==========  ======================  =============================================

The M7 pitch outside the tiles is the tile pitch divided by 28, so every
channel gets one VDD and one VSS strap for its short rows, and the spine keeps
three quarters of its M7 tracks for signals. Over the tiles M7 carries no top
signal, so its straps are denser there. M7 is cut at each notch and over the
strip in front of it, which stay free of metal up to M7.

No M8 group reaches into a port-buffer strip. A strip is 3 um tall, too little
for a group of each net, and with only one net's M8 above it the strip's M7
straps of the other net had nothing to land on (pdngen stopped with
PDN-0179). Each strip therefore has its own narrow pair.

================  ==================  ==================================================
connection        cut pitch (um)      where
================  ==================  ==================================================
M1 to M2          default             along the rails
M2 to M7          0.078               a via stack at each crossing of a rail and a strap
M6 to M7          0.078               each crossing of a tile strap and an M7 strap
M7 to M8          0.08                each crossing of the same net
M8 to M9          0.114               each crossing of the same net
================  ==================  ==================================================

pdngen's default via arrays above M6 break the kit's cut spacing, so the cut
pitches there are set by hand.

Workload power
--------------

The grid is sized for 1.25 times the power of the full-rate broadcast, in
which every tile sees a random beat every cycle and captures it.

=====================  =========  ==============================================================
part                   power      source
=====================  =========  ==============================================================
one tile               8.6 mW     the tile flow's placed tile at SS, 0.5 toggles a cycle on the
                                  ring and producer data, none on the control ports, no clock tree
clock tree of a tile   3.4 mW     4,774 clock pins of about 0.5 fF with 1 fF of wire each, at
                                  0.63 V and 1 GHz, plus a fifth for the buffers, with no credit
                                  for clock gating
top cells              4.4 mW     the placed top at SS, 0.5 toggles a cycle on every input
total                  100 mW     8 x 12 mW + 4.4 mW, 159 mA per rail at 0.63 V
1.25 times             124 mW     the figure the grid is judged at
=====================  =========  ==============================================================

Each bump then carries about 8.8 mA at the workload's power. All of these
are estimates. The tiles' own power runs, with the bench's activity, replace
them.

Drop budget
-----------

The requirement allows 3% per rail at 1.25 times the workload's power, which
is 2.4% at 1.0 times. The top's share is 1.6%, from the bumps to the tile
pins, which is 10.1 mV at 0.63 V. The tile keeps 0.8% inside. We size the top
so that it stays under 1.6% at the workload's power even if that power turns
out twice the estimate, because the grid is never thinned once routed.

The drop has three parts.

- Spreading in M9 and M8. Half the columns hold only one bump of a given net,
  in the middle row, so the current drawn near the outer rows of such a
  column in the middle of a tile runs up to 40 um along M9 to its bump, or
  sideways along M8 to the next column. A column's catchment in one tile
  row is about 40 x 58 um, 7.1 mA at the workload's power, and 40 um of a
  group of seven 1.6 um M9 straps (11.2 um of metal) is 1.4 ohm at 0.4 ohm a
  square, so this part is a few millivolts. It is the largest, which is why
  M9 fills the column pitch: the kit allows no M9 wider than 2 um (M9.W.5),
  so each net has seven 1.6 um straps 1.1 um apart, over the 1.0 um spacing
  that wide M9 needs. A first layout with one 18 um strap for each net
  failed that rule in sign-off (``runs/top-first-signoff.rst``).
- The run of M7 from a tile strap to the nearest M8 wire. With M8 every 20 um
  the longest run is 10 um, and a 0.544 um strap that collects a 1.728 um
  wide band of 3.1 uA/um2 drops about 0.2 mV over it.
- The vias, which are small. An M6 to M7 crossing has 28 cuts, and an M7 to
  M8 crossing over a 1.6 um wire 140.

Results
-------

``make top-ir`` runs OpenROAD's static analysis on the placed top at SS with
the tile power above set on each tile, and feeds each net at points on its
own M9 strap inside every landing (24 points a bump, 2 um apart, on the
18 um straps; now three points across each of its group's straps, every
2 um, 72 a VDD bump and 96 a VSS bump; the table
below is from the 18 um straps, and the figures of the seven-strap groups
come from sign-off, in the README). M8 and M9
are given 0.01 kohm/um, 0.4 ohm a square, which is what sign-off uses.

===============  ============  ============  ============  ============
power            VDD drop      VDD share     VSS drop      VSS share
===============  ============  ============  ============  ============
1.0 x, 99 mW     2.72 mV       0.43%         2.61 mV       0.41%
1.25 x, 123 mW   3.40 mV       0.54%         2.84 mV       0.45%
===============  ============  ============  ============  ============

The worst VDD point is in ``u_tile4`` and the worst VSS point in the spine's
cells near x = 222 um. At 20 mW a tile the drop is 0.72% on VDD, and the
top's share holds up to more than three times the estimated power.

Feed points for sign-off
------------------------

``pdn.tcl`` writes the feed points that sign-off takes as ``power.sources``
to ``build/top/power_sources.toml``, one ``[layer, x, y]`` entry for each
point on a bump's own strap, and the same points as the analysis's source
files ``build/top/bumps_VDD.vsrc`` and ``bumps_VSS.vsrc``. A single point per
bump would overstate the spreading resistance of the thin M9 under the
landing. ``signoff/abus_top.power.toml`` is the committed copy that the top's
sign-off configuration includes; the grid stage's recipe fails when the two
differ.

Caveats
-------

The figures rest on the tile's abstract from a placed tile with an ideal
clock, on estimated activity, and on a top that is placed but has no clock
tree or routing. The bump positions follow the die, which follows the tile
outline. If the outline changes, ``flow/top/bumps.tcl`` must be moved with it,
and the worst points move with the notches, which sit under different bump
columns for each outline.

Power grid
==========

The top's grid starts at the bumps and ends at two kinds of load: the M6
straps that every tile brings up as its supply pins, and the M1 and M2 rails
of the top's own cells in the spine, the port-buffer strips, the channels and
the end columns. VDD and VSS are built alike. M9 and M8 carry nothing but
power, M7 is shared with the top's signals outside the tiles, and the tiles
own M1 to M6 under their outline. The scripts are ``flow/top/pdn.tcl``,
``flow/tile/pdn.tcl`` and ``flow/top/ir.tcl``, and the bump list is
``flow/top/bumps.tcl``.

Positions below are in um from the die's south-west corner, on the
498.58 x 134.73 um die that follows from the 116.64 x 58.32 um tile.

Bump map
--------

The bumps sit on a 40 um grid centred on the die, 12 columns by 3 rows, and
alternate VDD and VSS like a checkerboard. Column i is at x = 29.3 + 40 i and
row j at y = 27.4 + 40 j, and the bump is VDD where i + j is even. Each rail
has 18 bumps. A bump's landing is taken as 16 um square. ``make handoff``
writes the same list, one row a bump, to
``build/handoff/abus_top/abus_top_bumps.csv`` from ``flow/top/bumps.tcl``.

Because a column alternates nets, one strap per column could reach only some
of its bumps. Every column therefore gets a VDD group and a VSS group of M9
straps side by side, and every row a VDD group and a VSS group of M8 wires,
and each bump joins only the straps of its own net. ``pdn.tcl`` stops when
the array's centre is more than 1 um from the die's, when a bump is not where
the checkerboard puts it, or when a landing holds no strap of its bump's net.

======  ======  ==========  ==========  ==========  =================  =================
column  x       row 0       row 1       row 2       VDD group on       VSS group on
                (y 27.4)    (y 67.4)    (y 107.4)   M9 (x)             M9 (x)
======  ======  ==========  ==========  ==========  =================  =================
0       29.3    VDD         VSS         VDD         10.15 to 27.95     29.05 to 46.85
1       69.3    VSS         VDD         VSS         50.15 to 67.95     69.05 to 86.85
2       109.3   VDD         VSS         VDD         90.15 to 107.95    109.05 to 126.85
3       149.3   VSS         VDD         VSS         130.15 to 147.95   149.05 to 166.85
4       189.3   VDD         VSS         VDD         170.15 to 187.95   189.05 to 206.85
5       229.3   VSS         VDD         VSS         210.15 to 227.95   229.05 to 246.85
6       269.3   VDD         VSS         VDD         250.15 to 267.95   269.05 to 286.85
7       309.3   VSS         VDD         VSS         290.15 to 307.95   309.05 to 326.85
8       349.3   VDD         VSS         VDD         330.15 to 347.95   349.05 to 366.85
9       389.3   VSS         VDD         VSS         370.15 to 387.95   389.05 to 406.85
10      429.3   VDD         VSS         VDD         410.15 to 427.95   429.05 to 446.85
11      469.3   VSS         VDD         VSS         450.15 to 467.95   469.05 to 486.85
======  ======  ==========  ==========  ==========  =================  =================

A group is seven 1.6 um straps on a 2.7 um pitch. The VDD group of column i
has its straps centred at x_i - 18.35 + 2.7 k and the VSS group at
x_i + 0.55 + 2.7 k, for k = 0 to 6 from west to east. Inside its landing
(x_i - 8 to x_i + 8) a VDD bump lands on VDD straps 4, 5 and 6 of its column,
strap 4 for 1.25 um of its width. A VSS bump lands on VSS straps 0 to 3,
strap 3 for 0.15 um. These spans are the ones that the feed points of
``signoff/abus_top.power.toml`` cover. From its M9 straps a bump reaches every
M8 wire of its net that the straps cross, and through M8 the M7 straps.

The layout ends at M9 and holds no bump pad or pad via. Straps of both nets
run under every landing, so the chip's bump must join only its own net's
straps listed above.

Straps
------

==================  ==========  ==================  ================  ==============================================
layer               direction   width (um)          pitch per net     placement
                                                    (um)
==================  ==========  ==================  ================  ==============================================
M9                  vertical    7 x 1.6, 1.1 apart  40                a VDD and a VSS group under every bump column,
                                                                      1.1 um apart, as in the bump map
M8, bump rows       horizontal  3 x 1.6, 2.2 apart  40                VDD group south of the row, VSS group north
M8, between rows    horizontal  2 x 1.6, 2.2 apart  40                halfway between rows and at both die edges,
                                                                      less any wire that would enter a strip
M8, strips          horizontal  0.48                one pair a strip  VDD 0.48 um south and VSS 0.48 um north of the
                                                                      strip's middle
M7, over the tiles  vertical    0.544               1.728             VDD and VSS alternate every 0.864 um
M7, elsewhere       vertical    0.544               4.308             VDD and VSS alternate every 2.154 um, with a
                                                                      pair in the middle of every channel
M6, tile            horizontal  0.288, pairs        5.4               the tile's straps and supply pins, stopped at
                                0.096 apart                           the notch
M5, tile            vertical    0.12, pairs         5.4               run on to the tile's outline
                                0.072 apart
M2, M1              horizontal  0.018               0.54              cell rails at both levels
==================  ==========  ==================  ================  ==============================================

Every M9 strap runs the height of the die and every M8 wire its width. The
M8 wires, by their centre line:

===================  ====================  ====================
group (y)            VDD wires (y)         VSS wires (y)
===================  ====================  ====================
1.55, south strip    1.07 (0.48 wide)      2.03 (0.48 wide)
7.4, die edge        5.5                   9.3, 13.1
27.4, bump row 0     17.9, 21.7, 25.5      29.3, 33.1, 36.9
47.4                 41.7, 45.5            49.3, 53.1
67.4, bump row 1     57.9, 61.7, 65.5      69.3, 73.1, 76.9
87.4                 81.7, 85.5            89.3, 93.1
107.4, bump row 2    97.9, 101.7, 105.5    109.3, 113.1, 116.9
127.4, die edge      121.7, 125.5          129.3
133.18, north strip  132.70 (0.48 wide)    133.66 (0.48 wide)
===================  ====================  ====================

The M9 and M8 positions follow from the rules of ``pdn.tcl`` on this die. The
DEF holds the drawn shapes.

The M7 pitch outside the tiles is the tile pitch (120.64 um) divided by 28,
so every channel gets one VDD and one VSS strap for its short rows, and the
spine keeps three quarters of its M7 tracks for signals. Over the tiles M7
carries no top signal, so its straps are denser there. M7 is cut at each
notch and over the strip in front of it, which stay free of metal up to M7.

No M8 group reaches into a port-buffer strip. A strip is 3 um tall, too little
for a group of each net, and with only one net's M8 above it the strip's M7
straps of the other net had nothing to land on (pdngen stopped with
PDN-0179). Each strip therefore has its own narrow pair.

Vias
^^^^

==================  ===================  ==========================================================
connection          cut pitch (um)       where
==================  ===================  ==========================================================
M1 to M2            default              along the rails, at both levels
M2 to M5, M5 to M6  default              in the tile, at each crossing of a rail or strap with a
                                         strap of the same net
M2 to M7            0.078, one cut wide  at the top, a via stack at each crossing of a rail and an
                                         M7 strap of the same net
M6 to M7            0.078                each crossing of a tile strap and an M7 strap of its net
M7 to M8            0.08                 each crossing of the same net
M8 to M9            0.114                each crossing of the same net
==================  ===================  ==========================================================

pdngen's default via arrays above M6 break the kit's cut spacing, so the cut
pitches there are set by hand. A stack from a rail to M7 is one cut wide,
because a stack as wide as the strap puts 0.5 um pads on M3 to M5 at every
rail and closes the M5 tracks of the core pins in the strips. The top's own
cells draw little, and the tiles are fed from M7 to M6.

From the tile to M7
^^^^^^^^^^^^^^^^^^^

The tile's supply pins are its M6 straps: VDD and VSS pairs every 5.4 um
across the L, stopped at the notch, 29 pin shapes of each net. Over each tile
the top lays a grid of its own (``define_pdn_grid -macro`` for ``abus_tile``,
no halo) of M7 straps that cross the M6 pins at right angles. Every crossing
of an M7 strap and an M6 pin of the same net gets a via array of 28 cuts, and
every crossing of M7 with an M8 wire of its net one of 140 cuts over a 1.6 um
wire. The R180 tiles take the same grid, since their M6 straps stay
horizontal. The tile's M6 straps then reach its M5 straps and, through via
stacks, its rails.

Drop budget
-----------

The requirement allows 3% per rail at 1.25 times the workload's power, which
is 2.4% at 1.0 times. The drops of the two levels add, so the limit is shared
out between them:

======================  ============  =====================================  ============================
share                   limit         where                                  judged by
======================  ============  =====================================  ============================
inside a tile           0.8% at 1x    tile's M6 pins to its cells            ``signoff``, ``abus_tile``
                        (5.0 mV)                                             (``ir_drop_pct = 0.8``)
bumps to the tile pins  1.6% at 1x    bumps through M9, M8 and M7 to the     ``signoff``, ``abus_top``
                        (10.1 mV)     tile pins and the top's cells          (``ir_drop_pct = 1.6``)
bump to tile cell       3% at 1.25x   the sum in every tile instance and     ``own-ir``
                        (18.9 mV)     the top's own cells
======================  ============  =====================================  ============================

The grid was sized before any power run, on an estimate of the full-rate
broadcast in which every tile sees a random beat every cycle and captures it:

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
1.25 times             124 mW     the figure the grid was sized for
=====================  =========  ==============================================================

The top is sized to stay under 1.6% at the workload's power even if that
power turned out twice the estimate, because the grid is never thinned
once routed. The drop has three parts.

- Spreading in M9 and M8. Half the columns hold only one bump of a given net,
  in the middle row, so the current drawn near the outer rows of such a
  column in the middle of a tile runs up to 40 um along M9 to its bump, or
  sideways along M8 to the next column. A column's catchment in one tile
  row is about 40 x 58 um, 7.1 mA at the estimated power, and 40 um of a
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

Sign-off judges each level at the workload's power from its own power run:
the bench's ``test=workload`` activity at SS, counted over the full-rate
broadcast, the window from ``workload_start_ns`` to ``workload_end_ns``
(6,205 to 18,609 ns of the 27,165.6 ns run) that the limits name. The top is
fed at its feed points on M9 and the tile at its M6 pin shapes. ``own-ir``
runs OpenROAD's static analysis of each level with the same power: every cell
draws the figure of sign-off's per-instance table, and every tile at the top
the sum of the tile's table. It checks that the solver's total is the power
it set, adds the top's drop at each tile's pins to the drop inside that tile,
and scales the sum by 1.25, which is exact for a static solve, whose drop is
linear in the load currents. Every figure here is from ``release-1.1``
(``runs/release-1.1.rst``), release 1.1's release run, whose sign-off runs
and ``own-ir`` drew the four maps in ``doc/images/``.

Release 1.1 recovered clock power in both levels (``runs/clock-power-1.0.1.rst``),
so a tile draws 7.72 mW in the window against release 1.0.1's 10.44 mW, and
the bus 65.4 mW against 87.6 mW; the grid was not touched. Release 1.0.1's
figures (``window-1.0`` and ``release-1.0.1``, on release 1.0's layout) were
drops of 0.410% and 0.370% in the tile, 0.731% and 0.660% from the bumps, and
1.05% and 1.04% from bump to tile cell at 1.25 times the power. Release 1.0's
were averages over the whole workload run (tile 7.53 mW, top 63.8 mW), and
its bump-to-cell figures rested on ``own-ir``'s own toggle-rate estimate of
the power (15.33 mW a tile, 126.3 mW for the top); those stay in
``runs/release-1.0.rst`` as a bound.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 10 16

   * - figure
     - VDD
     - VSS
     - limit
     - run
   * - power at SS, ``test=workload``, full-rate window
     - 65.4 mW, of which 61.7 mW in the eight tiles (7.72 mW each) and
       3.70 mW in the top's own cells
     -
     -
     - ``release-1.1``
   * - current per rail at 0.63 V, and per bump on average
     - 103.9 mA, 5.8 mA a bump
     - 103.9 mA, 5.8 mA a bump
     -
     - from the power above
   * - drop inside the tile, 1x
     - 0.418% (2.63 mV at ``clkbuf_leaf_8_u_filter.stage3_clk``, 68.58,
       57.78)
     - 0.388% (2.44 mV at ``clkbuf_leaf_8_u_filter.stage3_clk``, 68.58,
       57.51)
     - 0.8%
     - ``release-1.1``, ``abus_tile``
   * - drop from the bumps, 1x
     - 0.651% (4.10 mV at ``delaybuf_80_core_clk``, 190.30, 67.50)
     - 0.539% (3.40 mV at ``output4512``, 425.01, 1.89)
     - 1.6%
     - ``release-1.1``, ``abus_top``
   * - drop from bump to tile cell, 1.25 times the windowed power, worst
       instance
     - 0.81% (5.13 mV, ``u_tile4``)
     - 0.77% (4.85 mV, ``u_tile6``)
     - 3%
     - ``release-1.1``, ``own-ir``
   * - grid after routing
     - every grid shape unchanged: 18,615 at the tile, 85,944 at the top
     -
     - not thinned
     - ``release-1.1``, ``own-grid``

In release 1.1 the tile's worst point on both rails is a leaf buffer of the
filter's third-stage clock at the north edge, where the filter's gated
registers toggle in nearly every cycle of the window. The top's worst point
on VDD is a ``core_clk`` delay buffer on the line of the middle bump row, and
on VSS a core-side output buffer at the south edge.

The windowed power is 65% of the 100 mW that the grid was sized for (a tile
7.72 mW against 12 mW with its clock tree, the top's cells 3.70 mW against
4.4 mW), and 1.25 times it, 81.8 mW, is under the 124 mW of the sizing. No
bar failed, so the grid was not changed.

Drop budget at the windowed power:

======================  ============  =========================  ===============
share                   limit         windowed workload          margin
======================  ============  =========================  ===============
inside a tile, 1x       0.8%          0.418% VDD, 0.388% VSS     0.38%
bumps to tile pins, 1x  1.6%          0.651% VDD, 0.539% VSS     0.95%
bump to tile cell,      3%            0.81% VDD, 0.77% VSS       2.19%
1.25x                                 (worst instance)
======================  ============  =========================  ===============

Bump to cell, by tile instance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``own-ir`` in ``release-1.1``, at 1.25 times the windowed workload power: the
drop from the bumps to each tile instance's M6 pins, from the analysis of the
top with each tile's power placed on the tile, plus the drop inside the tile
from the tile's own analysis, against the 18.9 mV (3% of 0.63 V) of the
requirement. The tile's share is the same for every instance, since every
tile draws the tile's own run's power. The top's analysis puts each tile's
power on its pins, so the top's share is the drop where the tile's M6 pins
meet the top's M7.

.. list-table::
   :header-rows: 1

   * - instance
     - VDD: top at its pins + tile = sum
     - VDD, % of 0.63 V
     - VSS: top at its pins + tile = sum
     - VSS, % of 0.63 V
   * - ``u_tile0``
     - 2.50 + 2.58 = 5.08 mV
     - 0.81%
     - 2.52 + 2.09 = 4.61 mV
     - 0.73%
   * - ``u_tile1``
     - 2.16 + 2.58 = 4.74 mV
     - 0.75%
     - 2.12 + 2.09 = 4.21 mV
     - 0.67%
   * - ``u_tile2``
     - 2.51 + 2.58 = 5.09 mV
     - 0.81%
     - 2.23 + 2.09 = 4.32 mV
     - 0.69%
   * - ``u_tile3``
     - 2.29 + 2.58 = 4.87 mV
     - 0.77%
     - 2.01 + 2.09 = 4.10 mV
     - 0.65%
   * - ``u_tile4``
     - 2.55 + 2.58 = 5.13 mV
     - 0.81%
     - 2.75 + 2.09 = 4.84 mV
     - 0.77%
   * - ``u_tile5``
     - 2.31 + 2.58 = 4.89 mV
     - 0.78%
     - 1.66 + 2.09 = 3.75 mV
     - 0.60%
   * - ``u_tile6``
     - 2.25 + 2.58 = 4.83 mV
     - 0.77%
     - 2.76 + 2.09 = 4.85 mV
     - 0.77%
   * - ``u_tile7``
     - 2.19 + 2.58 = 4.77 mV
     - 0.76%
     - 1.94 + 2.09 = 4.03 mV
     - 0.64%
   * - the top's own cells
     - 5.15 mV
     - 0.82%
     - 4.28 mV
     - 0.68%

Drop maps
^^^^^^^^^

The maps are ``own-ir``'s, from release 1.1's final databases, at the
windowed workload power without the 1.25 factor: 7.72 mW in the tile, and
65.4 mW for the top, of which each tile's 7.72 mW is drawn at its pins. They
come from ``release-1.1``. Each map is binned in 2 um squares, and its colour
scale, in mV, is in its legend; the scale runs from 0 to the analysis's worst
drop. The tile is mapped on its rails and the top on M7, where its grid meets
the tile pins, so the notches show as gaps in the top's maps.
``doc/images/README.rst`` lists the databases.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 22 32

   * - map
     - level, rail
     - mapped on
     - power drawn
     - colour scale in its legend
   * - ``doc/images/ir_tile_VDD.png``
     - tile, VDD
     - M1 rails
     - 7.72 mW
     - 0 to 2.064 mV
   * - ``doc/images/ir_tile_VSS.png``
     - tile, VSS
     - M1 rails
     - 7.72 mW
     - 0 to 1.673 mV
   * - ``doc/images/ir_top_VDD.png``
     - top, VDD
     - M7
     - 65.4 mW, the tiles' share on their pins
     - 0 to 4.121 mV
   * - ``doc/images/ir_top_VSS.png``
     - top, VSS
     - M7
     - 65.4 mW, the tiles' share on their pins
     - 0 to 3.426 mV

.. image:: images/ir_top_VDD.png
   :alt: VDD drop of the top at the windowed workload power, release-1.1

Feed points for sign-off
------------------------

``pdn.tcl`` writes the feed points that sign-off takes as ``power.sources``
to ``build/top/power_sources.toml``, one ``[layer, x, y]`` entry for each
point on a bump's own straps, and the same points as the analysis's source
files ``build/top/bumps_VDD.vsrc`` and ``bumps_VSS.vsrc``. Each strap inside
a landing gets three points across its width every 2 um along it, 72 points
for a VDD bump and 96 for a VSS bump, 1,296 and 1,728 in all. A single point
per bump would overstate the spreading resistance of the thin M9 under the
landing. ``signoff/abus_top.power.toml`` is the committed copy that the top's
sign-off configuration includes. The grid stage's recipe fails when the two
differ.

Caveats
-------

The drop figures rest on sign-off's power runs at SS with the bench's
workload over its full-rate window, whose activity comes from a simulation
without cell delays (glitch power is left out), and on one extraction for
all corners. Current density in the grid
was not looked at. The bump positions follow the die, which follows the tile
outline. If the outline changes, ``flow/top/bumps.tcl`` must be moved with
it, and the worst points move with the notches, which sit under different
bump columns for each outline.

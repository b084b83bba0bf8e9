Top power grid: sizing from the bump array
==========================================

The top's grid was sized before the tile's views existed, on a scratch
abstract of the tile (112.32 x 56.16 um, M6 supply straps every 2.7 um) and a
481.3 x 130.4 um die, and then run on the tile flow's own views. Each step
below is ``pdn.tcl`` with one change, followed by ``ir.tcl`` on the result at
SS, with every tile drawing the same power and each net fed on its own M9
strap inside each bump's 16 um landing. M8 and M9 had 0.4 ohm a square.

First cut
---------

M9 straps of 7 um per net under each bump column, three 1.6 um M8 wires per
net under each bump row, and 0.544 um M7 straps every 4.32 um per net over the
whole die. At 7.1 mW a tile, the first hand estimate, it read::

   Net              : VDD
   Worstcase IR drop: 6.70e-03 V
   Percentage drop  : 1.06 %
   Net              : VSS
   Worstcase IR drop: 7.70e-03 V
   Percentage drop  : 1.22 %

The drop map showed the worst spots at the outer rows of the columns that
hold only one bump of the net, in the middle of a tile, far from any notch.
Current there runs 40 um along M9 to the middle row's bump, and M7 runs up to
20 um to the nearest M8 wire. The edges of the die were worse for VSS because
its M8 group lies north of each row, away from the south edge.

Changes
-------

Each row is one run, at 7.1 mW a tile unless noted.

=====================================================  =========  =========
grid                                                   VDD        VSS
=====================================================  =========  =========
first cut                                              1.06%      1.22%
M7 pitch halved everywhere                             0.87%      0.98%
four M8 wires under each row                           0.97%      1.08%
M9 9 um                                                1.01%      1.16%
M8 groups every 20 um, but none at the die edges       0.67%      1.06%
two M8 wires halfway between rows and at both edges    0.84%      0.85%
and M9 15 um                                           0.69%      0.71%
and M9 18 um, M7 2.16 um everywhere                    0.52%      0.43%
and M7 4.31 um outside the tiles, 2.16 um over them    0.57%      0.46%
and M7 1.728 um over the tiles (kept)                  0.53%      0.41%
=====================================================  =========  =========

Two pdngen limits shaped the M8 groups. An M8 strap closer than about 2 um to
its neighbour is dropped without a message (a second wire at a 1.2 um gap
vanished, one at 2.2 um stayed), so the wires of a group stand 2.2 um apart.
A fourth wire under each row then collided with the groups between rows and
made VSS worse (0.61%), so three stayed.

On the tile's views
-------------------

With the tile flow's 116.64 x 58.32 um tile the die grew to 498.6 x 134.7 um.
The bump list still described the old die, and the stage stopped on its own
check::

   Error: pdn.tcl, 19 bump array centred at 240.00 65.00, die centre 249.29 67.36

After the list moved to the new die, pdngen could not close the port-buffer
strips::

   [WARNING PDN-0178] Remaining channel (6.6910, 131.7360) - (97.7030, 134.4690) on M7 for nets: VDD
   [WARNING PDN-0178] Remaining channel (39.0010, 0.2610) - (130.0130, 3.0240) on M7 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The edge group at y = 127.4 um put a VSS wire into the north strip and no
VDD wire, so the strip's VDD M7 straps had no M8 to land on. Group wires now
stay out of the strips, and each strip has a 0.48 um VDD and VSS pair.

The tile's own placed run gives 8.6 mW without a clock tree, and with an
allowance for the tree the estimate became 12 mW a tile
(``doc/power_grid.rst``). An earlier 20 mW figure, from a scratch placement
of the tile, is what pushed M9 to 18 um. That grid was kept, because M8 and M9
carry only power and the dense M7 lies only over the tiles.

==============================  ==============  ==============
run                             VDD             VSS
==============================  ==============  ==============
scratch tile, 20 mW, final      1.49%           1.16%
tile views, 20 mW, final        0.72%           0.57%
tile views, 12 mW, 1.0 x        0.43%           0.41%
tile views, 12 mW, 1.25 x       0.54%           0.45%
==============================  ==============  ==============

The scratch abstract read about twice the drop of the real one at the same
power. The bump columns also fall differently against the notches on the
larger die, so part of the difference is the geometry, and the scratch
figures serve only to compare grids with each other.

Not checked
-----------

The power is estimated, not taken from the bench's workload. Current density
was not looked at, and the kit's DRC deck has not seen the grid, so the cut
pitches above M6 rest on the sign-off notes.

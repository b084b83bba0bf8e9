Top clock distribution and the views-to-flat gap in release 1.1
===============================================================

This record measures the top's ``core_clk`` distribution on ``release-1.1``'s
routed top, with sign-off's own netlists and SPEF of both levels, before it is
redesigned. ``scripts/own/clock_gap.tcl`` ran four times (SS and FF, flat and
through the tiles' views, mode ``func``) and ``scripts/own/clock_gap.py``
compared the two readings at every tile pin. The clock-power rows come from
``make clock-power`` on the same run.

Tile clock pins
---------------

Every tile pin is reached through the same three trunk buffers (``wire5754``,
``wire5753``, ``wire5752``, placed by the tree builder's net repair) and the
builder's root ``clkbuf_0_clk``. Below that, the pins share leaves with spine
gates and their delay chains, so the number of delay buffers on a pin's path
depends on which gate it was clustered with.

======  ==========  ==========  ================================================
tile    pin, SS     pin, FF     cells after the root (FF arrival at each output)
======  ==========  ==========  ================================================
0       284.1 ps    168.5 ps    2 tree, ``delaybuf_69``, leaf, pin buffer
1       298.3 ps    175.7 ps    2 tree, ``delaybuf_69``, ``delaybuf_68``, leaf,
                                pin buffer
2       268.0 ps    156.0 ps    2 tree, leaf, pin buffer
3       269.4 ps    157.3 ps    2 tree, leaf, pin buffer
4       253.1 ps    148.5 ps    2 tree, leaf, pin buffer
5       284.1 ps    164.0 ps    2 tree, ``delaybuf_31`` to ``_33``, leaf, pin
                                buffer
6       274.0 ps    162.4 ps    2 tree, leaf, pin buffer
7       272.6 ps    161.1 ps    2 tree, leaf, pin buffer
======  ==========  ==========  ================================================

The pins spread over 45.2 ps at SS and 27.2 ps at FF (flat, late at SS and
early at FF).

Registers against the spine
---------------------------

Flat mean arrival of each tile's 4,774 registers, less the mean of the spine's
450 ``core_clk`` registers (late at SS, early at FF):

=====  =======  =======  =======  =======  =======  =======  =======  =======
       tile 0   tile 1   tile 2   tile 3   tile 4   tile 5   tile 6   tile 7
=====  =======  =======  =======  =======  =======  =======  =======  =======
SS     -9.2     +5.1     -25.0    -23.6    -40.2    -9.1     -19.0    -20.5
FF     -7.6     -0.3     -19.9    -18.6    -27.6    -12.0    -13.5    -14.8
=====  =======  =======  =======  =======  =======  =======  =======  =======

The spine registers sit at 470.8 ps at SS and 274.3 ps at FF. The tiles'
registers are on average 14 ps earlier than the spine's at FF, where the
clock-tree stage had reported them level: the stage added the Liberty's
insertion (the middle of its earliest and latest register, 113.3 ps at FF) to
the pin's early arrival, while the tile's registers reach on average 98.3 ps
after the pin, early and derated.

Delay chains
------------

The top's 86 ``core_clk`` delay buffers (BUFx12f) draw 0.652 mW of the 1.451
mW clock network at SS. The tree builder placed them as chains ahead of each
configuration bus gate (``delaybuf_45`` to ``_55`` ahead of ``g_bus[0]``'s gate,
for example) and ahead of the register leaves, to match the tiles' insertion
read from the Liberty. The ``axi_clk`` chain adds 24 cells (0.093 mW), the
tree buffers 0.315 mW and the eight pin buffers 0.043 mW.

Worst flat hold
---------------

All ten worst hold endpoints of flat timing at FF lie in ``u_tile1``, from
``core1_prod_data`` and ``core1_prod_index`` ports to ``u_queue.input_beat_q``
(+3.06 to +3.44 ps). The next endpoints are spine AXI registers at +18.7 ps.
Through the views, the same pins read +22.6 ps and the worst top hold is
+10.7 ps on a spine scan path.

Views against flat timing
-------------------------

Slack through the views less flat slack, at every tile pin (mean, least and
largest):

================  ======================  ======================
interface         hold at FF (ps)         setup at SS (ps)
================  ======================  ======================
core inputs       +19.3 (18.6 to 20.0)    -2.2 (-3.2 to 6.7)
core outputs      -4.6 (-6.6 to -2.1)     +19.9 (18.9 to 21.0)
ring inputs       +4.2 (-22.8 to 15.7)    +25.5 (17.0 to 84.1)
spine inputs      +4.2 (-54.0 to 16.8)    +27.8 (-1.1 to 94.9)
spine outputs     +5.3 (-7.6 to 8.4)      +4.7 (-5.8 to 21.1)
================  ======================  ======================

The worst path, ``core1_prod_data[47]`` to ``u_tile1``, splits its 19.5 ps
gap into two causes, both read from the path reports:

* **The input-delay reference.** The port budgets count from the mean clock
  arrival of the registers. Flat timing takes the mean over all 38,642
  registers, which the tiles dominate, and puts the reference at 261.5 ps
  early. Through the views only the spine's 450 registers and the eight tile
  pins count, and the reference lands at 272.5 ps. The 11 ps difference is the
  spine's lateness against the tiles above, and goes once the two are level.
* **Checks without derates.** ``write_timing_model`` sets the SDC's derates
  aside while it builds the model, so each input's hold check holds the tile's
  own clock latency and input delay without them. The view's hold check for
  ``prod_data[47]`` is 52.6 ps; flat timing has the capture clock 118.1 ps
  after the pin (late), the input path 60.3 ps (early) and a library hold of
  5.0 ps, 62.8 ps in all. The top's derates reach the views' clock-to-output
  delays, but not their checks.

The 5% derate on the tile's clock insertion alone (about 6 ps at FF) was one
candidate before the measurement. It is part of the second cause, together
with the derate on the input path inside the tile.

What was not measured
---------------------

The ``shift`` mode was not measured here, and the output-side gaps were not
split into causes.

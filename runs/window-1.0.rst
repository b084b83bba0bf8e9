window-1.0: power and IR over the full-rate window, on release 1.0's layout
============================================================================

The limits of both levels now measure power, and the IR drop that sign-off
takes at that power, over the window that the workload run prints
(``workload_start_ns`` to ``workload_end_ns``, 6,205 to 18,609 ns of the
27,165.6 ns run), where the bench broadcasts at full rate. Release 1.0's
figures were averages over the whole run, which also holds the table loads
over AXI4-Lite, the layer end, the probes and a core reset with the ring
mostly idle.

What ran
--------

All in the release run's clone (release-1.0's databases, built from
``a5d02eb``), with the checkout moved to ``370df4d`` (the limits with the
window) and nothing rebuilt:

- ``signoff run signoff/abus_tile.toml -j 6 --record --out build/window/abus_tile``,
  21:31 to 21:45 UTC: ``SIGNOFF PASS abus_tile: 27 passed``. Its folder
  was then moved to ``build/signoff/abus_tile``, where the top's run finds
  the tile's own run.
- ``signoff run signoff/abus_top.toml -j 8 --record --out build/window/abus_top``,
  21:46 to 22:05 UTC: ``SIGNOFF PASS abus_top: 29 passed``; the power check
  notes ``each abus_tile counts with the 10.44 mW of its own run``. A first
  start of the top beside the tile's run was stopped before its power
  check, since it would have counted the tiles at release-1.0's power.
- ``scripts/own/ir.sh`` of ``8dc2b8e`` on the same databases and the two
  windowed ``power/instances.tsv`` tables, 1 min 13 s: ``own-ir: PASS``.

Both records changed only ``power_mw`` in ``runs/signoff.csv``, committed in
``b8e13b1``. Every other figure of the two runs equals release-1.0's.

Figures
-------

=====================================  ==========================  ==========================  ==============
figure                                 release-1.0 (whole run)     window-1.0                  limit
=====================================  ==========================  ==========================  ==============
tile power at SS                       7.53 mW                     10.44 mW (clock 4.48,       
                                                                   internal 6.04, switching
                                                                   3.45, leakage 0.95)
top power at SS                        63.8 mW                     87.6 mW: 8 x 10.44 mW in
                                                                   the tiles, 4.06 mW in the
                                                                   top's own cells
tile drop, 1x, VDD                     0.345%                      0.410% (2.58 mV at          0.8%
                                                                   ``output2822``, 78.92,
                                                                   57.78)
tile drop, 1x, VSS                     0.357%                      0.370% (2.33 mV at          0.8%
                                                                   ``output2781``, 73.04,
                                                                   57.51)
top drop from the bumps, 1x, VDD       0.675%                      0.731% (4.60 mV at          1.6%
                                                                   ``delaybuf_58_core_clk``,
                                                                   185.44, 68.04)
top drop from the bumps, 1x, VSS       0.599%                      0.660% (4.16 mV at          1.6%
                                                                   ``axi_clk_delay_115759``,
                                                                   6.59, 63.45)
own-ir, bump to tile cell, 1.25x       1.26% / 1.37%, at           1.05% (VDD, ``u_tile4``) /  3%
                                       ``own-ir``'s estimate       1.04% (VSS, ``u_tile4``,
                                                                   ``u_tile6``), at the
                                                                   windowed power
=====================================  ==========================  ==========================  ==============

The tile's worst points moved from clock buffers to the core-side output
buffers at the tile's north edge, the fan-out to the core banks. The top's
VDD worst point stayed on the spine's ``core_clk`` delay buffer; its VSS
worst point moved to a delay buffer of the ``axi_clk`` chain at the west
edge.

``own-ir``'s lines::

   ir: tile power 10.437 mW from build/signoff/abus_tile/power/instances.tsv: 48109 cells at 10.437 mW, 0 tiles at 0.000 mW, 0 cells unlisted
   ir: the solver's total for the tile, 1.04e-02 1.04e-02 W, is the power set
   ir: top power 87.556 mW from build/window/abus_top/power/instances.tsv: 45940 cells at 4.060 mW, 8 tiles at 10.437 mW, 0 cells unlisted
   ir: the solver's total for the top, 8.76e-02 8.76e-02 W, is the power set
   ir: pass VDD top cells 5.79 mV (0.92%)
   ir: pass VDD u_tile4 top at its pins 3.45 mV + tile 3.17 mV = 6.62 mV (1.05%)
   ir: pass VSS top cells 5.07 mV (0.81%)
   ir: pass VSS u_tile4 top at its pins 3.71 mV + tile 2.87 mV = 6.58 mV (1.04%)
   ir: pass VSS u_tile6 top at its pins 3.71 mV + tile 2.87 mV = 6.58 mV (1.04%)
   ir: limit 18.9 mV (3% of 0.63 V) per rail at 1.25 times the workload's power
   own-ir: PASS

The full table by instance is in ``doc/power_grid.rst``.

Against the estimate that sized the grid
----------------------------------------

The grid was sized for 100 mW at 1x (12 mW a tile with its clock tree and
4.4 mW in the top's cells), 124 mW at 1.25x. The windowed workload draws
87.6 mW, 88% of it: a tile 10.44 mW (87% of 12 mW), the top's cells 4.06 mW
(92% of 4.4 mW). At 1.25 times the windowed power, 109.4 mW, the grid is
inside what it was sized for. The current per rail at 0.63 V is 139.0 mA,
7.7 mA a bump on average over 18 bumps.

No IR bar failed, so the grid was not changed and the layout is release
1.0's.

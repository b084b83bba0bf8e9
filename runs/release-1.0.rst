Release 1.0
===========

The release run of commit a5d02eb (``release-1.0``): ``THREADS=5
SIGNOFF_JOBS=6 make release`` on a clean clone of a5d02eb with an empty
``build/`` folder, started at 11:47:24 UTC. ``scripts/release.sh`` checks
that the checkout is clean, then runs ``make signoff``, ``make handoff`` and
``signoff run --release --record`` at both levels, the two release runs side
by side, into ``build/release/``. The flow, constraint and RTL files of
a5d02eb are those of e9e2617, which ``make-signoff-3`` signed off
(``runs/make-signoff.rst``); a5d02eb adds only ``make release``.

Steps
-----

===============  ========  ============  =================================================
step             result    time          notes
===============  ========  ============  =================================================
tile-flow        passed    7,920 s       synthesis 36 s, place 103 s, cts 69 s, route
                                         7,380 s, ECO 165 s, final 57 s, GDS 7 s
tile-signoff     passed    1,529 s       SIGNOFF PASS abus_tile, 28 checks, beside the
                                         top's flow
top-flow         passed    2,522 s       synthesis to GDS; route 2,097 s, ECO 109 s
top-signoff      passed    2,304 s       SIGNOFF PASS abus_top, 30 checks
own-checks       passed    1,447 s       all eight pass
make signoff               14,193 s      3 h 57 min
make handoff     passed    340 s         21 views, each read back; manifest at a5d02eb,
                                         ``dirty no``
release bars     FAILED    1 s           SIGNOFF ERROR at both levels: ``--record`` with
                                         ``--release`` (see below)
release-tile     passed    1,274 s       SIGNOFF PASS abus_tile with the release bars,
                                         28 checks; started by hand at 15:49:35
release-top      passed    2,138 s       SIGNOFF PASS abus_top with the release bars,
                                         30 checks; started by hand at 15:49:35
total                      16,669 s      4 h 38 min, 11:47:24 to 16:25:13 UTC
===============  ========  ============  =================================================

From ``build/signoff/summary.txt``::

   abus_tile
     verdict        PASS
     func   WNS at SS +11.18 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.57 ps
     shift  WNS at SS +7659.59 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.57 ps
     DRC violations         0
     router violations      0
     power at SS, mW        7.533
     placed cells           23032
     IR VDD    pass  0.3446 % (at most 0.8), 2.17 mV at clkbuf_3_4__f_clk_regs (66.744, 10.26)
     IR VSS    pass  0.35667 % (at most 0.8), 2.25 mV at delaybuf_30_core_clk (24.354, 39.69)
     SLVT share     tile 23032 cells, LVT 8171, RVT 11122, SLVT 3739 (16.2%), other 0, at most 32% SLVT

   abus_top
     verdict        PASS
     func   WNS at SS +104.29 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.12 ps
     shift  WNS at SS +504.81 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.12 ps
     DRC violations         0
     router violations      0
     power at SS, mW        63.812
     placed cells           8554
     IR VDD    pass  0.67492 % (at most 1.6), 4.25 mV at delaybuf_58_core_clk (185.436, 68.04)
     IR VSS    pass  0.59937 % (at most 1.6), 3.78 mV at clkbuf_1_0_0_clk_regs (149.202, 67.23)
     SLVT share     top 8554 cells, LVT 5755, RVT 2140, SLVT 659 (7.7%), other 0, at most 32% SLVT

   own checks
     own-scan tile: PASS
     own-scan top: PASS
     own-xprop: PASS
     own-timing-flat: PASS
     own-floorplan-top: PASS
     own-ir: PASS
     own-grid: PASS
     own-clock: PASS
     own-checks: PASS

The same as make-signoff-3
--------------------------

The run started from nothing, and its results equal those of make-signoff-3,
whose tile stages had been made in another build folder:

- The router's passes ended with the same marker counts (7,058, 1,242, 786,
  177, 148 and on to 0 at the tile), so the route repeats at 5 threads.
- ``6_final.def`` and ``6_final.v`` of both levels, the tile's
  ``1_synth.v``, scan chain list, LEF and Liberty views are byte for byte
  those of make-signoff-3. The tile's SPEF differs only in its date line.
  The top's ``1_synth.v`` differs only in the source paths of the clone.
- Every figure of both levels' ``report.json`` equals make-signoff-3's (97
  at the top, 89 at the tile), apart from the bench's own run time.
- The own checks' log is the same line for line, apart from times, and the
  drop maps that ``own-ir`` drew are byte for byte the committed ones.
- The ECO stage swapped the same 29 cells to SLVT in the tile (setup -4.9 to
  +10.1 ps on the flow's extraction, no rerouting) and passed the top
  through unchanged.

The figures in the README, the integration notes, the specification and the
power grid document therefore name ``release-1.0``.

Release bars
------------

``scripts/release.sh`` at a5d02eb passed ``--record`` to both release runs,
and signoff refuses that combination before it runs anything::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The script stopped there at 15:49:23. The two runs were then started by hand
in the same clone, 12 s later, with the script's command less ``--record``::

   signoff run signoff/abus_tile.toml --release -j 6 --out build/release/abus_tile
   signoff run signoff/abus_top.toml --release -j 6 --out build/release/abus_top

The script now runs exactly these (c748b3a). The committed
``runs/signoff.csv`` was written by make-signoff-3's ``--record`` runs, and
the release runs' ``record`` check found this run's figures equal to it
(17 of 17 items at the tile, 18 of 18 at the top). The checkout was still
clean after both runs.

=======================  ===================================================================
level                    release run
=======================  ===================================================================
``abus_tile``            ``SIGNOFF PASS abus_tile: 28 passed; not applicable: frozen,
                         macros, antenna, rebuilt, levels, faults``; goals 1 of 1
                         (die 6,802.4 um2)
``abus_top``             ``SIGNOFF PASS abus_top: 30 passed; not applicable: frozen,
                         antenna, rebuilt, faults``; levels passed (the tile's run of this
                         GDS); goals 2 of 2 (die 67,174 um2)
=======================  ===================================================================

The release runs' figures, from their last lines::

   abus_tile: synth_cells=19627 die_area_um2=6802.4 cell_area_um2=3645 power_mw=7.5327
              setup_slack_ns=0.011177 hold_slack_ns=0.011568 timed_endpoints=21114
   abus_top:  synth_cells=2037 die_area_um2=67174 cell_area_um2=864.64 power_mw=63.812
              setup_slack_ns=0.10429 hold_slack_ns=0.011117 timed_endpoints=16636

Before this run, ``signoff run --release`` was tried on make-signoff-3's
databases (the clone of e9e2617, pulled to 6398d30, whose flow content is
the same), with ``--out build/release-dry/NAME``: SIGNOFF PASS at the tile
(28 checks; not applicable: frozen, macros, antenna, rebuilt, levels,
faults) in 25 min, and at the top (30 checks; not applicable: frozen,
antenna, rebuilt, faults) in 41 min.

Hand-off
--------

``make handoff`` wrote 21 views and read each back in 340 s (18 openroad
and klayout sessions at 2 threads, 334 s in all), and wrote
``build/handoff/MANIFEST.tsv`` with commit a5d02eb and ``dirty no``. From
the read-back logs::

   readback: abus_tile.v linked, 23032 cells, 0 physical-only, 0 blocks, 1218 ports
   readback: abus_tile.spef annotates 23287 of 23287 loaded nets, 0 partially; 344 unloaded drivers without parasitics
   readback: abus_tile_physical.v linked, 23032 cells, 25077 physical-only, 0 blocks, 1220 ports
   readback: LEF VDD 1 ports, 29 shapes on M6
   readback: LEF notch 87.48 38.34 116.64 58.32 um obstructed on M1 to M6
   readback: Liberty abus_tile_FF.lib at FF, 1218 signal pins, 1815 arc sets
   readback: abus_top.v linked, 8554 cells, 0 physical-only, 8 blocks, 4835 ports
   readback: abus_top.spef annotates 15763 of 15763 loaded nets, 0 partially; 45 unloaded drivers without parasitics
   readback: abus_top_func.sdc reads without warnings, 2 clocks
   readback: LEF VDD 18 ports, 54 shapes on M9
   readback: bump map 36 bumps, each on one supply port inside its landing
   readback: Liberty abus_top_FF.lib at FF, 4835 signal pins, 7070 arc sets
   gds: abus_top places 8 abus_tile, whose 240446 shapes and 305446 instances match build/handoff/abus_tile/abus_tile.gds
   gds: 7 cells of its hierarchy alike, 132 with the same geometry but shapes repeated, such as ['VIA_VIA56', 'VIA_VIA45', 'VIA_VIA34']

17 of the 21 files have the checksums of the views built from
make-signoff-3's databases (``runs/handoff-first.rst``). Both SPEF files
differ only in their date line. Both GDS files have the same sizes as
before, with 840 (tile) and 1,170 (top) bytes changed, where a GDS keeps
the time each cell was written; they were not compared shape by shape.

CI
--

``bash .ci/run`` on a clean clone of a5d02eb passed 8 of 8 steps in 19 min
27 s (``runs/ci-a5d02eb.rst``).

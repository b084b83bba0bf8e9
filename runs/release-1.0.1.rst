Release 1.0.1
=============

The release run of commit b8e13b1 (``release-1.0.1``): ``make release``, with
no variable set, on a clean clone of b8e13b1 with an empty ``build/``
folder, from 22:06:47 to 00:31:49 UTC (2 h 25 min). ``THREADS`` took its
default, 5, and ``SIGNOFF_JOBS`` its default, 6. ``scripts/release.sh``
checks that the checkout is clean, runs ``make signoff`` with
``SIGNOFF_RELEASE=1``, so that both levels' sign-off runs carry the release
bars, and then ``make handoff``.

Against release 1.0 (a5d02eb), b8e13b1 changes:

- the limits of both levels, which count power, and the IR drop at that
  power, over the workload's full-rate window (``370df4d``);
- ``runs/signoff.csv``, whose ``power_mw`` rows ``window-1.0`` recorded at
  that window (``runs/window-1.0.rst``);
- ``own-ir``, which now draws every cell at sign-off's instance power and
  every tile at the tile's total, with no estimate of its own (``8dc2b8e``);
- the Makefile's default ``THREADS``, now the pinned 5, and the release
  script, which no longer repeats both sign-off runs after ``make signoff``.

No RTL, constraint or flow stage differs, so the layout is release 1.0's.

Steps
-----

===============  ========  ============  =================================================
step             result    time          notes
===============  ========  ============  =================================================
tile-flow        passed    4,675 s       synthesis 22 s, place 64 s, cts 46 s, route
                                         4,352 s, ECO 90 s, final 32 s, GDS 4 s
tile-signoff     passed    893 s         SIGNOFF PASS abus_tile with the release bars,
                                         28 checks, beside the top's flow
top-flow         passed    1,558 s       synthesis to GDS; route 1,288 s, ECO 77 s
top-signoff      passed    1,437 s       SIGNOFF PASS abus_top with the release bars,
                                         30 checks
own-checks       passed    783 s         all eight pass
make signoff               8,454 s       2 h 21 min
make handoff     passed    248 s         21 views, each read back; manifest at b8e13b1,
                                         ``dirty no``
total                      8,702 s       2 h 25 min; the checkout was clean at the end
===============  ========  ============  =================================================

The script's last lines::

   release: abus_tile: SIGNOFF PASS abus_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release: abus_top: SIGNOFF PASS abus_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs report ``release: true``. Their ``record`` check found every
figure within its bar of the committed ``runs/signoff.csv`` (17 of 17 items
at the tile, 18 of 18 at the top).

From ``build/signoff/summary.txt``::

   abus_tile
     func   WNS at SS +11.18 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.57 ps
     shift  WNS at SS +7659.59 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.57 ps
     DRC violations         0
     router violations      0
     power at SS, mW        10.437
     IR VDD    pass  0.40968 % (at most 0.8), 2.58 mV at output2822 (78.921, 57.78)
     IR VSS    pass  0.36984 % (at most 0.8), 2.33 mV at output2781 (73.035, 57.51)

   abus_top
     func   WNS at SS +104.29 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.12 ps
     shift  WNS at SS +504.81 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.12 ps
     DRC violations         0
     router violations      0
     power at SS, mW        87.556
     IR VDD    pass  0.73095 % (at most 1.6), 4.6 mV at delaybuf_58_core_clk (185.436, 68.04)
     IR VSS    pass  0.66016 % (at most 1.6), 4.16 mV at axi_clk_delay_115759 (6.588, 63.45)

``own-ir``'s worst lines (the whole table is in ``doc/power_grid.rst``)::

   ir: tile power 10.437 mW from build/signoff/abus_tile/power/instances.tsv: 48109 cells at 10.437 mW, 0 tiles at 0.000 mW, 0 cells unlisted
   ir: the solver's total for the tile, 1.04e-02 1.04e-02 W, is the power set
   ir: top power 87.556 mW from build/signoff/abus_top/power/instances.tsv: 45940 cells at 4.060 mW, 8 tiles at 10.437 mW, 0 cells unlisted
   ir: the solver's total for the top, 8.76e-02 8.76e-02 W, is the power set
   ir: pass VDD u_tile4 top at its pins 3.45 mV + tile 3.17 mV = 6.62 mV (1.05%)
   ir: pass VSS u_tile4 top at its pins 3.71 mV + tile 2.87 mV = 6.58 mV (1.04%)
   own-ir: PASS

The layout is release 1.0's
---------------------------

Compared file by file with release-1.0's build folder:

- ``6_final.def`` and ``6_final.v`` of both levels are byte for byte
  release-1.0's, as are the tile's databases after floorplan, grid, scan,
  placement and clock tree. The router's passes ended with the same marker
  counts (7,058, 1,242, 786, 177, 148 and on at the tile), and the ECO stage
  swapped the same 29 cells to SLVT.
- Of the hand-off's 21 views, 17 are byte for byte release-1.0's. The two
  SPEF files differ only in their date line and the two GDS files in 840
  (tile) and 1,170 (top) bytes, where the cells' time stamps sit; they were
  not compared shape by shape. The manifest names b8e13b1.
- Every figure of the tile's and the top's ``report.json`` equals
  ``window-1.0``'s, apart from the bench's own run time (89 tile and 97 top
  figures). Against release-1.0, only the power and IR figures and the
  window's length and energy differ (11 at the tile, 12 at the top, beside
  the run time).
- The own checks' log is release-1.0's line for line apart from times and
  ``own-ir``'s lines, which are ``window-1.0``'s, and the four drop maps that
  ``own-ir`` drew are byte for byte the ones committed in ``doc/images/``.

The tile's route stage took 4,352 s, against 7,380 s in release-1.0, for the
same result. The router's CPU time fell in the same ratio (37,887 s against
63,331 s summed over its reports, with the same 4.5 threads busy on average),
so the difference lies in how fast the machine ran, not in the work. What
slowed it in release-1.0 was not found: a CI check and a router checker
session ran beside part of that route, and a CI check beside the first 12
minutes of this one. The route stage's time is therefore not a property of
the flow alone.

CI
--

``bash .ci/run`` on a clean clone of b8e13b1 with an empty HOME passed 8 of 8
in 12 min 4 s (22:07:37 to 22:19:41 UTC), beside the release run's tile
flow: top-function 613 s, tile-function 111 s, tile-place 104 s, tile-early
37 s, tile-floorplan-check 10 s, tile-views 25 s, top-synth 13 s, top-early
32 s.

At 2d1ebb9 (b8e13b1 with the release's documents and run records), a clean
clone passed 8 of 8 in 12 min 8 s (00:40:15 to 00:52:23 UTC), with nothing
else running.

After the release
-----------------

b4c46d2 removed from ``own-ir``'s judge a power factor that had been a
constant 1.0 since 8dc2b8e, renamed a variable of ``scripts/signoff_all.sh``
and made ``scripts/release.sh`` read the checkout's status once. ``own-ir``
of b4c46d2 was run again on release-1.0.1's build folder: the same ``ir:``
lines and byte for byte the same four maps, ``own-ir: PASS``; on the 80 mW
bad input it fails on all 18 sums. ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``
stops ``scripts/signoff_all.sh`` with exit 2 before any step. ``make
release`` itself was not run again at b4c46d2.

A clean clone of fc7326f, which holds b4c46d2, passed ``bash .ci/run`` 8 of 8
in 11 min 33 s (00:55:25 to 01:06:58 UTC) with an empty HOME, with nothing
else running.

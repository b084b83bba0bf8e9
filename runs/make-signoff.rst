make signoff on a clean clone
=============================

``THREADS=5 SIGNOFF_JOBS=6 make signoff`` in a fresh clone with an empty
``build/`` folder, beside the working builds of the same commits.

make-signoff-1: clean clone of 2df60b0, brought forward while it ran
--------------------------------------------------------------------

The clone started at 2df60b0 (00:49 UTC) and was pulled forward while the
tile's detailed router ran, to take the commits that the working builds
called for: 70afe17 (one net-renaming proc for both final stages), 48d0bdd
(the tile's ``runs/signoff.csv`` rows), 424fc56 (top repair margins), 0604b89,
4ed0084 (top M9 groups and row halo) and, before the top's run ended, 1f3769d
(the top's rows and its pending miss). ``scripts/signoff_all.sh`` itself was
not changed while it ran.

==============  ========  ============  ================================================
step            result    time          notes
==============  ========  ============  ================================================
tile-flow       passed    7,259 s       synthesis to views; route stage 113 min
tile-signoff    passed    1,300 s       SIGNOFF PASS abus_tile, 27 checks
top-flow        passed    2,081 s       floorplan to GDS
top-signoff     FAILED    2,457 s       SIGNOFF FAIL abus_top: slack, levels, record
own-checks      FAILED    1,468 s       own-timing-flat fails; the other seven pass
total                     13,265 s      3 h 41 min
==============  ========  ============  ================================================

The tile's netlist, views and synthesis netlist came out byte for byte equal
to the working build's.

Two of the top's failures came from the pulls, not from the design. The
make that ran tile-flow had read ``flow/tile.mk`` of 2df60b0, whose final
stage's stamp did not yet list ``flow/common/names.tcl``. The top's flow, run
by a make that read the newer file, found that stamp changed and ran the
tile's final stage and GDS again at 03:24, while the tile's sign-off run was
judging the first GDS beside it::

   fail abus_tile: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 3.6919, recorded as 66.006 (within 1.32)

Without a passing run of the tile on that GDS, the top's power left out the
tiles (3.69 mW against 66.0 mW). The third failure, hold at FF by 0.26 ps on
one endpoint, is the design's (``runs/top-first-signoff.rst``).

Fix: the top-flow step of ``scripts/signoff_all.sh`` now passes
``-o build/tile/6_final.odb -o build/tile/6_final.gds`` to make, so the top's
flow never remakes the tile that the tile's run is judging (c4943ce).

make-signoff-2: the same clone at 145f63c
-----------------------------------------

The clone was pulled to 145f63c (which carries the fix) and ``make signoff``
ran again at 04:32 UTC. Every stage's stamp was up to date, so the tile-flow
step only wrote the views again from the same database (byte for byte the
same), and the top-flow step had nothing to do. The tile's run ran beside a
CI check (``ci-145f63c``).

==============  ========  ============  ================================================
step            result    time          notes
==============  ========  ============  ================================================
tile-flow       passed    75 s          views written again, the same
top-flow        passed    0 s           up to date
tile-signoff    passed    1,490 s       SIGNOFF PASS abus_tile, 27 checks
top-signoff     passed    2,524 s       SIGNOFF OPEN abus_top: 29 checks pass, slack open
own-checks      FAILED    1,354 s       own-timing-flat fails on the same hold path;
                                        the other seven pass
total                     5,443 s       1 h 31 min
==============  ========  ============  ================================================

The top's run now finds the tile's passing run of this GDS (levels 1 of 1),
counts the tiles' power (66.0 mW, 62.3 mW of it in the tiles) and matches
``runs/signoff.csv`` (record 18 of 18). Its one open item is the hold miss
at FF of -0.261 ps on ``u_spine.u_regs.ack_rdata[3]`` to
``u_spine.u_axi_bridge.s_axi_rdata[3]``, which ``signoff/pending`` lists.
The summary of the top and the own checks (``build/signoff/summary.txt``, here
written again by the summary script of f518bf5, which also lists open checks)::

   abus_top
     verdict        OPEN
     failed checks  none
     open checks    slack (failing, with a row in signoff/pending)
     func   WNS at SS +95.24 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF -0.26 ps
     shift  WNS at SS +512.11 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF -0.26 ps
     DRC violations         0
     router violations      0
     power at SS, mW        66.006
     utilisation, %         82.804
     placed cells           9219
     IR VDD    pass  0.72556 % (at most 1.6), 4.57 mV at delaybuf_60_core_clk (190.35, 67.5)
     IR VSS    pass  0.54714 % (at most 1.6), 3.45 mV at delaybuf_51_core_clk (175.5, 68.31)
     SLVT share     top 9219 cells, LVT 5739, RVT 2828, SLVT 652 (7.1%), other 0, at most 32% SLVT

   own checks
     own-scan tile: PASS
     own-scan top: PASS
     own-xprop: PASS
     own-timing-flat: FAIL (checks missed: 1 of 4)
     own-checks: own-timing-flat failed
     own-floorplan-top: PASS
     own-ir: PASS
     own-grid: PASS
     own-clock: PASS
     own-checks: FAIL (1 checks)

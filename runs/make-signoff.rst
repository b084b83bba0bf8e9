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

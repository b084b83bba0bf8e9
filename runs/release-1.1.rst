Release 1.1
===========

The release run of commit cb0ccd3 (``release-1.1``): ``make release``, with
no variable set, on a clean clone of cb0ccd3 with an empty ``build/`` folder,
from 04:28:47 to 06:19:41 UTC (1 h 51 min). ``THREADS`` took its default, 5, and
``SIGNOFF_JOBS`` its default, 6. ``scripts/release.sh`` checks that the
checkout is clean, runs ``make signoff`` with ``SIGNOFF_RELEASE=1``, so that
both levels' sign-off runs carry the release bars, and then ``make handoff``.

Against release 1.0.1 (b8e13b1), cb0ccd3 changes the clock network for
power (``runs/clock-power-1.0.1.rst``, ``runs/clock-tree-1.1.rst``):

- RTL (``c3b6387``): a gate for each table bank above its entry gates, and
  gates for the tile's configuration registers and the spine's
  acknowledgment counters;
- the tile's clock tree (``690ccab``, ``6b3198a``): entry gates drive their
  registers directly, with ICGx6p67DC base gates; no dummy loads; BUFx12f as
  root and delay cell;
- the top's clock tree (``690ccab``): the same root and no dummy loads, and a
  buffer for the far registers of a spread leaf;
- the top's ECO (``cb0ccd3``): hold repaired 16 ps beyond the uncertainty;
- ``runs/signoff.csv``, written by the record run of 6b3198a (``72bb4bd``);
- a second testbench of the configuration path (``ac1ce95``), which counts
  for mutants and coverage outside a release, and the measurement scripts
  (``make clock-power``, ``make power-estimate``).

An earlier release run, started at 04:19 on 72bb4bd, was stopped during the
tile's route, once the record run's own checks showed the flat hold miss that
cb0ccd3 mends.

The record run's flat hold miss
-------------------------------

The record run of 6b3198a passed sign-off at both levels, but
``own-timing-flat`` missed hold at FF in ``func`` by 3.6 ps::

   flat: func FF hold worst slack -3.6 ps
   flat: func FF hold worst path core1_prod_data[35] to u_tile1/u_queue.input_beat_q[35]$_DFF_P_/D

All 55 endpoints under +4 ps were ``u_tile1``'s queue input registers. The
top's final stage put ``u_tile1``'s registers 14.4 ps after the spine's at FF,
the latest of the eight tiles (release 1.0.1's latest was +11.0 ps), and the
top, timed through the tiles' views, read +9.3 ps at
``u_tile1/prod_data[35]`` where flat timing read -3.6 ps. ``u_tile1``'s
clock passes two delay buffers ahead of its leaf, ``u_tile0``'s one: the tree
builder clusters the tiles' clock pins with the spine's gates
(``-macro_clustering_size 2``) and delays a leaf for the gate on it, the tile
with it. The views count 182 endpoints under 16 ps, 171 of them on
``u_tile1``. cb0ccd3 raises the top ECO's hold margin from 5 to 16 ps, which
added 180 hold buffers (364 nets rerouted in 18 minutes) and took flat hold
to +3.1 ps on the record run's routed top. Keeping the tiles off the gates'
delayed leaves would mend the cause; that was not tried.

Steps
-----

===============  ========  ============  =================================================
step             result    time          notes
===============  ========  ============  =================================================
tile-flow        passed    1,774 s       synthesis 20 s, place 52 s, cts 38 s, route
                                         1,489 s, ECO 84 s, final 30 s, GDS 4 s
tile-signoff     passed    827 s         SIGNOFF PASS abus_tile with the release bars,
                                         28 checks, beside the top's flow
top-flow         passed    2,452 s       synthesis to GDS; route 1,153 s, ECO 1,108 s
                                         (180 hold buffers, 364 nets rerouted)
top-signoff      passed    1,397 s       SIGNOFF PASS abus_top with the release bars,
                                         30 checks
own-checks       passed    814 s         all eight pass
make signoff               6,437 s       1 h 47 min
make handoff     passed    217 s         21 views, each read back; manifest at cb0ccd3,
                                         ``dirty no``
total                      6,654 s       1 h 51 min; the checkout was clean at the end
===============  ========  ============  =================================================

The script's last lines::

   release: abus_tile: SIGNOFF PASS abus_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release: abus_top: SIGNOFF PASS abus_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs report ``release: true``. Their ``record`` check found every
figure within its bar of the committed ``runs/signoff.csv`` (17 of 17 items
at the tile, 18 of 18 at the top). The tile's figures equal the record's; the
top's ECO moved its cell area from 816.5 to 829.6 um2 (bar 16.3), its hold
slack from +8.6 to +10.7 ps (bar 20 ps) and its power from 65.40 to
65.43 mW. At the release the extra testbench does not count, and the locked
bench alone caught 28 of 30 and 18 of 20 mutants in the tile and 29 of 30 and
18 of 20 at the top, against bars of 85% and 70%.

From ``build/signoff/summary.txt``::

   abus_tile
     func   WNS at SS +25.60 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.08 ps
     shift  WNS at SS +7668.06 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +11.08 ps
     DRC violations         0
     router violations      0
     power at SS, mW        7.716
     IR VDD    pass  0.41762 % (at most 0.8), 2.63 mV at clkbuf_leaf_8_u_filter.stage3_clk (68.58, 57.78)
     IR VSS    pass  0.38794 % (at most 0.8), 2.44 mV at clkbuf_leaf_8_u_filter.stage3_clk (68.58, 57.51)

   abus_top
     func   WNS at SS +115.10 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +10.73 ps
     shift  WNS at SS +494.31 ps, TNS at SS 0 (no endpoint below zero), worst hold at FF +10.73 ps
     DRC violations         0
     router violations      0
     power at SS, mW        65.428
     IR VDD    pass  0.65111 % (at most 1.6), 4.1 mV at delaybuf_80_core_clk (190.296, 67.5)
     IR VSS    pass  0.53921 % (at most 1.6), 3.4 mV at output4512 (425.007, 1.89)

The own checks' main lines::

   flat: func FF hold worst slack 3.1 ps
   flat: shift FF hold worst slack 4.4 ps
   clock: SS mean 446.2 ps over 7466 registers, worst ... at 491.4 ps (+45.3 ps), 0 beyond 50 ps
   clock: FF mean 297.0 ps over 7467 registers, worst ... at 330.0 ps (+33.0 ps), 0 beyond 50 ps
   ir: tile power 7.716 mW from build/signoff/abus_tile/power/instances.tsv: 47946 cells at 7.716 mW, 0 tiles at 0.000 mW, 0 cells unlisted
   ir: top power 65.428 mW from build/signoff/abus_top/power/instances.tsv: 45308 cells at 3.699 mW, 8 tiles at 7.716 mW, 0 cells unlisted
   ir: pass VDD u_tile4 top at its pins 2.55 mV + tile 2.58 mV = 5.13 mV (0.81%)
   ir: pass VSS u_tile6 top at its pins 2.76 mV + tile 2.09 mV = 4.85 mV (0.77%)
   floorplan: pass  tile 21706 cells, LVT 8676, RVT 9127, SLVT 3903 (18.0%), other 0, at most 32% SLVT
   floorplan: pass  top 8174 cells, LVT 5726, RVT 1815, SLVT 633 (7.7%), other 0, at most 32% SLVT
   own-checks: PASS

The same layout twice
---------------------

The record run of 6b3198a, in another clone, built the same tile: the tile's
``6_final.def`` and ``6_final.v`` of this run are byte for byte the record
run's. Its top, with cb0ccd3's ECO applied to the record run's routed top in
that clone, is byte for byte this run's top as well, and gave the same
sign-off figures and own-check lines.

Clock power
-----------

``make clock-power`` on this run's sign-off folders, after the run, splits
the clock group as ``runs/clock-power-1.0.1.rst`` did for release 1.0.1: the
tile's 1.666 mW and the top's 1.451 mW are each equal to sign-off's
``clock_power_mw`` (``clock-power: PASS`` at both levels). The
README's release 1.1 table gives the tile's rows beside release 1.0.1's.

The tile's route stage took 1,489 s, against 4,352 s in release-1.0.1: the
tree has 369 clock buffers where release 1.0.1 had 1,412.

Not checked
-----------

The route stage's router checker was not run on the stored databases, so the
marker counts that the README gives for release 1.0.1 were not measured
again. Glitch power stays outside the power and drop figures.

CI
--

``bash .ci/run`` on a clean clone of e41f911 (the release plus its documents)
with an empty HOME passed 8 of 8 in 12 min 59 s (06:20:39 to 06:33:38 UTC).
Earlier, a clean clone of ac1ce95 passed 8 of 8 in 12 min 39 s, beside the
record run.

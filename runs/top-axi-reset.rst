AXI reset mend, top abstract keep-outs and flat hold at SS
==========================================================

This record follows one whole run of both levels in a working build at
``THREADS=5``, started on 2026-12-23 from commit ``583a446`` with the RTL of
``2e5d196`` (the AXI bridge's handshake registers cleared by
``abus_reset_sync``'s ``rst_n_any``) and the flow as committed there. The
commits after it change sign-off's crossing entry, the hand-off abstract and
read-back, and ``own-timing-flat``; none of them changes what the stages
build. It is not a release run.

Tile
----

The tile was rebuilt from unchanged inputs: synthesis to views in 1,899 s of
stage time (route 1,597 s). Its ``6_final.def`` has SHA-256 ``e97dda5d…`` and
``6_final.v`` ``f0e63e1a…``, the digests of ``top-clock-1.2``'s tile.
``signoff run signoff/abus_tile.toml`` ended ``SIGNOFF PASS abus_tile: 28
passed``, with setup +25.6 ps at SS, hold +11.1 ps at FF and 7.716 mW, the
figures of ``runs/signoff.csv`` (``record`` 17 of 17). A first run failed
``drc`` and ``lvs`` only because ``make tile-views`` does not stream the GDS;
``make tile-final`` wrote it and the second run passed.

Top stages
----------

Synthesis gives 2,025 cells (sign-off's ``size``; ``release-1.1`` 2,019).
Each stage prints its clock balance, on its own parasitics:

===============================  ==============  =======================  =======================  ============
stage                            tile pins       tiles against the        tiles against the        hold buffers
                                 spread FF (SS)  spine at FF              spine at SS              added
===============================  ==============  =======================  =======================  ============
clock tree (placement estimate)  0.6 (0.7) ps    +0.5 to +1.1 ps          -13.8 to -14.5 ps        125
route stage, global route        3.1 (3.4) ps    -1.2 to -4.3 ps          -17.3 to -20.7 ps        581
final, detailed route            11.4 (13.1) ps  -4.4 to +7.0 ps          -11.8 to +1.3 ps         1 (ECO)
===============================  ==============  =======================  =======================  ============

- Global routing left no overflow. Before its hold repair the route stage
  read -6.3 ps of hold; after it, +106.0 ps of setup and +19.7 ps of hold.
  Detailed routing ended at 0 violations; the stage took 1,421 s.
- On the detailed routes the west half of the tile branch arrives late again,
  as in ``top-clock-1.2``: the final stage reads the west tiles'
  (``u_tile0``, ``u_tile1``, ``u_tile6``, ``u_tile7``) pins at 165.3 to
  166.3 ps at FF and the east tiles' at 154.9 to 155.6 ps. Moving the trunk
  3 um north (``583a446``) kept the global route's estimate within 3.4 ps but
  did not keep the detailed route symmetric.
- The ECO trimmed the spine's chain on its own extraction: ``tiles' registers
  248.89 ps, spine's 450 registers 252.29 ps, spine +3.40 ps``, then six cells
  swapped and ``spine +0.08 ps after``. It added one hold buffer, rerouted 4
  nets and ended at ``worst setup 119.9 ps before, 120.1 ps after`` and
  ``worst hold 3.6 ps before, 6.3 ps after`` (views). The stage took 1,497 s.
- The top holds 707 hold buffers (125 + 581 + 1), counted by name in
  ``6_final.v``, against 1,730 in ``top-clock-1.2`` and 821 in
  ``release-1.1``.

Sign-off
--------

``signoff run signoff/abus_top.toml -j 8`` passed 29 checks and failed
``record`` alone::

   fail excepted_endpoints: 242, recorded as 232 (within 0.02)

The RTL added paths from ``axi_rst_n``, which the SDC's ``set_max_delay``
and hold false path from that pin cover, into the bridge's five handshake
registers; five endpoints in each of the two modes would make the ten, but
the report gives only the count, and the endpoints were not listed.
``signoff run signoff/abus_top.toml --record -j 6`` then ended ``SIGNOFF
PASS abus_top: 29 passed`` (``record`` not applicable in a recording run) and
rewrote the top's rows of ``runs/signoff.csv``: setup 0.11461 to 0.126299 ns,
hold 0.008565 to 0.006154 ns, power 65.4001 to 64.8219 mW, cell area 816.48
to 804.349 um2, 2,019 to 2,025 synthesized cells, excepted endpoints 232 to
242, wire length 121,773 to 121,500 um. The tile's rows are unchanged.

Figures of the signed-off top:

- setup +126.3 ps at SS in ``func`` (``core3_prod_valid`` into ``u_tile3``),
  +498.2 ps in ``shift``; hold +6.2 ps at FF in both modes
  (``seq_layer_end`` into the layer-end register), +38.2 ps at SS;
- ``crossings`` 4 of 4, with ``listed with a reason, and not verified:
  other/axi_rst_n`` (the specification, resets, says why);
- power 64.82 mW at SS over the workload window, 61.73 mW of it in the
  tiles, clock network 0.854 mW (``release-1.1``: 65.4, 61.7 and 1.45 mW);
- static drop 0.549% on VDD and 0.539% on VSS at the top's cells;
- mutants 30 of 30 and 19 of 20 in control (mutant 90 survives), coverage 413 of
  413 lines and 153 of 153 branches, with ``tests/abus_axi_reset_tb.sv`` among
  the extra benches; DRC and LVS clean.

Crossing check before the layout
--------------------------------

``signoff run --only crossings`` on a copy of ``signoff/abus_top.toml`` that
pointed at the top's clock-tree database (``6_cts.odb`` of this run) failed
with the entry of scheme ``reset`` for ``axi_rst_n``::

   fail reset/axi_rst_n: axi_rst_n to u_axi_reset_sync.sync_stage[0]: stage 1 of 2 (u_axi_reset_sync.sync_stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds u_axi_reset_sync.sync_stage[1], u_spine.u_axi_bridge.s_axi_arready, u_spine.u_axi_bridge.s_axi_awready and 3 more

A trial entry of scheme ``other`` restricted to the five bridge registers
(``to``), ahead of the ``reset`` entry, left that first-stage failure
standing (4 of 5 items). With ``axi_rst_n`` wholly of scheme ``other``
(``5e8e761``) the check passed 4 of 4, and the signed-off run above prints it
as not verified.

Own checks
----------

``make own-checks`` on both sign-off runs' netlists and SPEF. ``own-timing-flat``
now judges hold at SS as well as at FF:

======  ==============  ==============  ==============
mode    setup at SS     hold at SS      hold at FF
======  ==============  ==============  ==============
func    +59.2 ps        +36.6 ps        +6.3 ps
shift   +498.2 ps       +37.9 ps        +5.6 ps
======  ==============  ==============  ==============

At SS the tiles' registers lie up to 11.8 ps before the spine's, but the
slow corner's data paths keep every tile-to-spine path above the worst SS
hold path, which lies inside ``u_tile0`` (a scan path of the table bank).
The bad input ``tests/cases/own_timing_flat_hold_ss.sdc`` (300 ps of hold
uncertainty on ``core_clk`` at SS only) fails the check::

   flat: func SS hold misses by -253.4 ps

The other seven checks: ``own-scan`` (both levels), ``own-xprop``,
``own-floorplan-top``, ``own-ir`` (worst instance VDD 0.81%, VSS 0.77% at
1.25 times the windowed power) and ``own-grid`` pass; ``own-clock`` fails, so
``make own-checks`` ends ``own-checks: FAIL (1 checks)``. With sign-off's
parasitics::

   balance: func FF tile clk pins early 144.6 to 155.3 ps, spread 10.7 ps, beyond 3 ps
   balance: func SS tile clk pins early 212.7 to 225.1 ps, spread 12.4 ps, beyond 3 ps
   balance: func FF u_tile6 4774 registers, early 254.3 ps (+5.7 against the spine), late 295.7 ps, beyond
   balance: func FF u_tile2 4774 registers, early 243.3 ps (-5.3 against the spine), late 283.4 ps, beyond
   own-clock: FAIL (tile clock balance missed in 4 of 4 mode and corner pairs)

At FF in ``func`` the tiles lie -5.3 to +5.7 ps from the spine (five beyond
5 ps), at SS -11.2 to +1.4 ps. Every register of paths across the tile
boundary stays within the 50 ps window (worst +40.9 ps at SS, +26.6 ps at FF).
The row in ``signoff/pending`` carries these figures.

Hand-off
--------

``make handoff`` wrote and read back every view. The top's read-back::

   readback: LEF 8 keep-outs open and the rest obstructed on M1 M2 M3 M4 M5 M6 M7
   gds: 0 of 183 cells with doubled shapes, 31 that repeat some shapes as the kit's GDS does

``make handoff-readback-closed`` gives it the same LEF with M1 to M7
obstructed over the whole outline, and the read-back stops::

   Error: readback_views.tcl, 129 an obstruction on M1 reaches into the keep-out 10.008 0.0 39.168 23.076 um

Inside the eight keep-outs (29.16 x 23.076 um each) the routed top holds
supply shapes on M8 and M9 only, read from ``6_final.odb``'s special wires.

Layout picture
--------------

``runs/images/top-axi-reset_routed.png`` is written by
``scripts/layout_image.py`` from this run's ``build/top/6_final.def``.

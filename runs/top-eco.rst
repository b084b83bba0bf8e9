Top: ECO stage on the routed database
=====================================

The ECO stage reads ``build/top/7_route.odb``, repairs timing, slew and load
on the database's own extracted parasitics, and writes
``build/top/8_eco.odb`` for the final stage. New and resized cells are placed
with every other cell locked, only the nets whose pins changed lose their
wires, and global and detailed routing are run incrementally on them. The
steps are in ``flow/common/eco.tcl``, which ``flow/top/eco.tcl`` and
``flow/tile/eco.tcl`` source after loading their own views, constraints,
routing layers and margins. When the repair changes nothing, the router is
not run and the database comes out as it went in.

The run below started from the top's current routed database, with the
tile's views of the same build, at 4 threads. Its final stage reads two hold
misses at FF: -1.2 ps from ``scan_in[9]`` to ``s_axi_awready``, and -0.3 ps
on ``ack_rdata[3]`` to ``s_axi_rdata[3]``, the endpoint that sign-off reports
at -0.26 ps in ``make-signoff``.

Why the first attempts diverged
-------------------------------

Both earlier attempts, at the top and in the tile, extracted parasitics in
the same session that later ran the detailed router::

   [INFO RCX-0045] Extract 14808 nets, 82267 rsegs, 82267 caps, 76703 ccs
   eco: 49 cells added, 97 nets routed again
       Completing 30% with 86162 violations.
       Completing 60% with 133084 violations.

   [INFO RCX-0045] Extract 25763 nets, 231760 rsegs, 231760 caps, 319799 ccs
   Hold: 782 nets routed again
       Completing 30% with 275761 violations.

``extract_parasitics`` writes every net's wire anew and leaves out the
router's patch rectangles, which is why ``flow/top/final.tcl`` writes its
database before extracting. This was checked on ``7_route.odb`` by writing
its DEF and running the router's own checker (``drt::check_drc``) before and
after extraction in one session:

==================================  ==============  ========================
figure                              as stored       after extract_parasitics
==================================  ==============  ========================
patch rectangles in DEF ``NETS``    19,263          0
vias in DEF ``NETS``                87,658          87,658
``drt::check_drc`` markers          88              55,836 (four types at
                                                    the checker's cap of
                                                    10,000: short, min area,
                                                    metal spacing, rect only)
==================================  ==============  ========================

The router keeps wired nets as they are in its first three passes, so it met
those faults on thousands of nets that no repair had touched. The markers in
the old logs name such nets (``_0224_``, ``_0211_``, ``scan_en_tree0_6_net``
at the top, ``scan_en_tree0_62``, ``net1644``, ``u_queue.input_beat_q[64]``
in the tile).

The other suspects were ruled out. Track assignment handles every guide even
when nothing has changed (47,302 vertical wires in a run of the router on the
unchanged ``7_route.odb``, as in the route stage), and that run's first pass
ended at 182 markers, with pin access computed again as usual. Fill was
removed and placed again in the top attempt, as it is in this stage, and it
comes back the same outside the new cells (the fill of ``7_route.odb`` and
``8_eco.odb`` differs in 19 cells, all in the rows of the three new
buffers). The top attempt's placer moved 49 cells
by at most 1.1 um, so its locking held. The tile attempt locked nothing
(``Total cells: 25694``, ``max displacement 6.5 u``), which was a second
fault there.

Fix
---

The input is extracted by a separate ``openroad`` session, started from the
stage, which writes ``build/top/8_eco_input.spef``. The stage reads that
SPEF for both corners, and places estimates only on the nets that the repair
changes. It extracts its output only after ``write_db``, as the final stage
does. Every cell that the repair left as it was is locked while the placer
runs, in the tile as at the top. Fill is removed before the SPEF is read, because removing it later
left the estimator out of step and ``repair_design`` stopped with
``EST-0104 inconsistent parasitics state``.

Results
-------

Hold repair with a 5 ps margin found three endpoints and added three
``BUFx2_ASAP7_75t_R``. The placer moved only those three, by 1.0 um in all::

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -1.216 |  -1.477 | u_spine.u_axi_bridge.s_axi_awready$_SDFF_PN0_/SI
   final |       0 |       3 |            0 |    +0.0% |   6.141 |   0.000 | u_spine.u_axi_bridge.s_axi_rdata[3]$_SDFF_PP0_/D
   eco: 3 cells added, 0 removed, 0 resized, 0 moved
   eco: 6 nets changed, 6 nets to route

==============================================  ===============  ===============
figure (extracted parasitics)                   ``7_route.odb``  ``8_eco.odb``
==============================================  ===============  ===============
worst setup at SS                               +104.3 ps        +104.3 ps
worst hold at FF                                -1.2 ps          +6.9 ps
``scan_in[9]`` to ``s_axi_awready``/SI at FF    -1.2 ps          +10.4 ps
``ack_rdata[3]`` to ``s_axi_rdata[3]``/D at FF  -0.3 ps          +6.9 ps
slew, load and fanout violators                 0                0
==============================================  ===============  ===============

The router's passes:

====  =======  ========  ==============================================
pass  markers  time      mode
====  =======  ========  ==============================================
0     195      14.0 min  routes the nets without wires, keeps the rest
1     184      13.0 min  same
2     183      1.8 min   same
3     0        1.8 min   reroutes around the markers
====  =======  ========  ==============================================

The stage took 33.5 minutes (2,013 s, 11.0 GB), 30.6 of them in the router.
``design_is_routed`` passed, and ``check_antennas`` and ``check_power_grid``
found nothing.

A clean database stays clean
----------------------------

Run again on its own output (``TOP_ECO_INPUT=build/top/8_eco.odb``), the
stage found nothing to repair and did not start the router::

   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, 0 removed, 0 resized, 0 moved
   eco: 0 nets changed, 0 nets to route
   eco: no net lost its wires, so the router is not run
   eco: worst hold 6.9 ps before, 6.9 ps after

It took 108 s, and the DEF of its output is byte for byte that of
``8_eco.odb``.

The stage's own checks were each seen to fail once. With the router
replaced by a no-op, the stage stopped with ``nets left unrouted`` after
``ODB-0232`` named the six changed nets. With the router held to its first
pass (``-droute_end_iter 0``), it stopped with ``detailed routing left 195
violations``.

Open
----

The router's checker reads 88 small faults (end-of-line keep-out and metal
spacing, mostly on M2 along y = 67.84 um) in ``7_route.odb`` as stored,
although the route stage's router ended at 0. ``8_eco.odb`` has the same 88
at the same places, so they come from writing and reading the database.
They cost the ECO most of its router time. The first three passes keep wired
nets as they are, so they cannot clear them, and the first two of those
sweep the whole die. The fourth pass clears them by rerouting parts of 100
nets that the repair did not touch, 65 of them clock nets of the spine. Timing did not move (setup and
hold above), but clock skew after the stage was not reported. With none of
those faults the router would stop after its first pass, 14.0 minutes here.

Sign-off, the final stage and the GDS were not run on ``8_eco.odb``, so its
DRC and LVS in the kit's deck are unchecked. Hold in the shift mode and at
SS was not reported by the stage.

The tile
--------

The same stage ran on the tile of make-signoff-2 (4 threads, views from that
build). Hold repair with the clock stage's 10 ps margin added 187 hold
buffers, and 374 nets lost their wires. The router's passes left 1,083,
1,003, 1,000, 14 and 0 markers, and the stage took 95.2 minutes against 104
for the tile's route stage. Setup went from +5.7 to +5.3 ps and hold from
+0.2 to +5.5 ps (flow's extraction). The tile's stored ``7_route.odb`` reads
240 markers in the router's checker, the same kind of fault as the top's 88,
and the output 250. As at the top, most of the router's time goes to
sweeping the whole die in the first passes, so an ECO that reroutes any net
costs the tile about as much as its route stage. Sign-off, DRC and LVS were
not run on that output.

In the flow
-----------

The runs above used the stage as first written, on the make-signoff-2
databases. The committed stage (5b7d24d) adds a setup step ahead of the
resizer: cells on the paths that miss the setup margin take their SLVT twin,
which has the same layout, so no wire is touched. Cell and pin comparisons
ignore the Vt for the same reason. Both levels' make now run the stage
between the route and the final stages (``8_eco.odb``).

The first run of the committed stage on the new tile stopped right after
the swaps with ``EST-0104 inconsistent parasitics state`` at
``global_route -start_incremental``: swapping masters through the database
leaves the estimator out of step. The stage now sets up the parasitics again
after the swaps (estimate, then the input SPEF at both corners), which the
unchanged pins allow. On the tile of the working build at 5b7d24d, whose stages make-signoff-3
took over unchanged, the stage swapped 29 cells and took setup from -4.9 to
+10.1 ps (flow's extraction), with no net rerouted, in about 2 minutes. In
make-signoff-3 the top's stage found nothing to repair and passed the
database through (setup +112.7 ps, hold +11.1 ps).

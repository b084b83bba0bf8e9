Own checks: first runs before routing
=====================================

The project's own checks stand beside signoff for what it does not measure.
Each is a make target in ``flow/own.mk`` that runs a script in
``scripts/own/`` and prints ``own-NAME: PASS`` or ``own-NAME: FAIL (...)`` as
its last line. They ran at 2 threads on the databases that existed: the tile
placed (``5_place.odb``) and with its clock tree (``6_cts.odb``), and the top
placed (``5_place.odb``). Nothing was routed, and signoff had not written a
final netlist, parasitics or a power run for either level. The runs went
through a scratch make file that includes ``Makefile`` and ``flow/own.mk``,
since the root Makefile did not include the fragment at first, with the
variables shown below.

Results
-------

With the default inputs, the checks that need a routed database stop on the
missing file, as they should:

==================  ==================================================  ================================================
target              inputs                                              last line
==================  ==================================================  ================================================
own-scan            tile and top ``5_place.odb`` (no ``6_final.odb``)   ``own-scan top: PASS``
own-xprop           RTL of ``design.json``                              ``own-xprop: PASS``
own-floorplan-top   top and tile ``5_place.odb``                        ``own-floorplan-top: FAIL (failed items: 1)``
own-timing-flat     signoff's ``layout/final.v``                        ``FAIL (missing build/signoff/abus_top/...)``
own-ir              ``6_final.odb``                                     ``FAIL (missing build/tile/6_final.odb)``
own-grid            ``6_final.odb``                                     ``FAIL (missing build/tile/6_final.odb)``
own-clock           ``6_final.odb``                                     ``FAIL (missing build/tile/6_final.odb)``
==================  ==================================================  ================================================

``make own-checks`` ran all eight targets in turn and ended with
``own-checks: FAIL (5 checks)``, the five above.

The floorplan check fails on its one item that needs routing::

   floorplan: pass  channels 3.984 3.984 3.984 3.984 3.984 3.984 um, each above 0 and at most 10.0 um
   floorplan: pass  0 cells in the keep-outs
   floorplan: FAIL  signal wires in the keep-outs not judged, the database holds no signal routing
   floorplan: pass  tile 20431 cells, LVT 8117, RVT 10405, SLVT 1909 (9.3%), other 0, at most 32% SLVT
   floorplan: pass  top 7048 cells, LVT 5697, RVT 915, SLVT 436 (6.2%), other 0, at most 32% SLVT
   floorplan: tile's own check on build/tile/5_place.odb: pass  utilization 51.6% over the L (3208 of 6220 um2), at most 52%

The other checks then ran on what exists, through the same targets:

==================  =====================================================  ==============================================
target              inputs                                                 result
==================  =====================================================  ==============================================
own-grid            ``OWN_TILE_DB=build/tile/6_cts.odb``,                  PASS, 18,615 tile and 100,244 top shapes
                    ``OWN_TOP_DB=build/top/5_place.odb``                   equal to the grid stage's
own-ir              the same                                               PASS, worst 6.27 mV (1.00%) at ``u_tile4``
                                                                           on VDD, estimated power
own-clock           the same                                               FAIL, no clock tree at the top
own-timing-flat     netlists written from both ``5_place.odb``, no SPEF    FAIL, timed without parasitics
own-timing-flat     tile ``6_cts.odb``, a trial top clock tree, SPEF       FAIL, hold at FF -38.5 ps (func), -16.8 ps
                    from placement estimates                               (shift)
own-clock           the same                                               PASS, worst register 42.3 ps from the mean
==================  =====================================================  ==============================================

The last two rows rest on a clock tree of the top from a trial run in
``build/top/scratch``, not the flow's own clock-tree stage, and on SPEF that
``estimate_parasitics -placement -spef_file`` wrote for both levels. Their
figures test the scripts and are no sign-off figures.

Scan
^^^^

The tile's eight chains hold 596 or 597 flops, and each inverts once per flop,
so chains of odd length deliver ``scan_in`` inverted. At the top each of
chains 0 to 7 passes eight tiles and is even. The tile run took 80 s and the
top run 278 s::

   scan: chain 0 shifts, 4768 flops, non-inverting, 136 bits compared
   scan: chain 8 shifts, 448 flops, non-inverting, 4456 bits compared
   scan: chain 9 shifts, 67 flops, inverting, 4837 bits compared
   SCAN PASS: 10 chains shift

The first build stopped in Verilator::

   %Error: build/own/scan_tile/tile.v:69930:21: Unsupported in C: Instance has the same name as variable: 'scan_en_tree0_0'

``buffer_held_net`` in ``flow/common/scan.tcl`` gives each ``scan_en``
buffer and the net it drives the same name, which Verilog does not allow.
The check renames those nets in the netlist that it writes (225 at the tile,
23 at the top). Every netlist written from these databases has the same
fault until the scan script names the nets apart.

IR drop
^^^^^^^

The first version set every instance's power, 1.25 times its estimate, with
``set_pdnsim_inst_power``. The tile then dropped 0.57% where the flow's own
estimate gave 0.25% at 1.0 times. On the placed tile at VDD:

=================================================  ============  ============
instance powers set                                total power   worst drop
=================================================  ============  ============
none                                               8.63 mW       1.60 mV
each at its own estimate                           8.63 mW       3.21 mV
each at zero                                       0.00 mW       1.60 mV
=================================================  ============  ============

The solver adds a set power to the estimate that it computes itself, while
its report shows only the set one. The check therefore sets power only on the
tile instances at the top, whose timing view gives them no power (the check
stops if it does), and multiplies each drop by 1.25. That is exact, because
the static solve is linear in the load currents. A power run of signoff, once
there is one, scales the drop by its total over the estimate's where that is
above one, because its instance powers cannot replace the estimate.

At the tile's clock-tree stage the tile draws 12.84 mW at the flow's
activity, so the top's tile instances were given that figure::

   ir: pass VDD u_tile4 top at its pins 3.60 mV + tile 2.67 mV = 6.27 mV (1.00%)
   ir: pass VSS u_tile0 top at its pins 2.86 mV + tile 3.18 mV = 6.04 mV (0.96%)
   ir: limit 18.9 mV (3% of 0.63 V) per rail at 1.25 times the workload's power

The maps are ``build/own/ir/{tile,top}_{VDD,VSS}_ir.png``, at the workload's
power, from the GUI's IR drop heat map run off screen.

Timing and clocks across the levels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With placement estimates, setup at SS kept 3.9 ps (func) inside the tile.
Hold at FF failed on the spine's paths from the AXI bridge to the register
block::

   flat: func FF hold wns -38.5 tns -16389.0 ps
   flat: func FF hold worst path u_spine.u_axi_bridge.request_wdata[5]$_SDFF_PN0_/QN to u_spine.u_regs.operation_wdata[5]$_SDFF_PN0_/D

7,598 paths cross a tile boundary and end at 7,490 registers. Without
parasitics the spine's registers on those paths arrived 66 to 78 ps after
the tiles' at SS, with 220 registers more than 50 ps from the mean. With the
estimated parasitics all lay within it::

   clock: SS top       298 registers, insertion 538.6 to 607.6 ps, mean 566.7 ps
   clock: SS u_tile0   899 registers, insertion 535.1 to 573.4 ps, mean 548.9 ps
   clock: SS u_tile5   899 registers, insertion 572.0 to 610.3 ps, mean 585.8 ps
   clock: SS mean 568.1 ps over 7490 registers, worst u_tile5/u_ring.ring_out_data[9]$_DFF_P_/CLK at 610.3 ps (+42.3 ps), 0 beyond 50 ps

The window of 50 ps is the larger of 5% of the period and 30 ps, the bound
that signoff holds within each level.

Bad inputs
----------

Each check failed once on a bad input from ``tests/cases``, given through
the make variable in the second column:

==================  ========================================  ===============================================================
target              bad input                                 failure
==================  ========================================  ===============================================================
own-scan            ``OWN_SCAN_EDIT=own_scan_cut.tcl``        ``scan: chain 3 FAILS, 597 flops, 66 of 128 bits wrong``
                    (SI of chain 3, position 200 cut)         at the tile, and at the top (own-scan-top) 62 of 128
own-scan-tile       ``OWN_SCAN_EDIT=own_scan_swap.tcl``       chains 1 and 6 fail, 57 and 67 of 128 bits wrong
                    (SI nets of two chains swapped)
own-xprop           ``OWN_XPROP_PATCH=``                      ``xprop: seq_error unknown from cycle 41``
                    ``own_xprop_no_reset.patch`` (the reset
                    of ``error_flags`` removed, on a copy)
own-floorplan-top   ``OWN_FLOORPLAN_EDIT=``                   orientation, row order, channels (11.984 and -4.016 um),
                    ``own_floorplan_top_bad.tcl``             219 cells and one M5 wire in the keep-outs
own-grid            ``OWN_GRID_EDIT=own_grid_thin.tcl``       ``gone VDD wire M6 264 28023 116376 28311``,
                    (one M6 strap at half width)              ``new  VDD wire M6 264 28095 116376 28239``
own-ir              ``OWN_TILE_POWER=own_ir_power.tsv``       15 of 16 sums over 18.9 mV, worst 22.67 mV on VSS
                    (a power run of 80 mW for the tile)
own-timing-flat     ``OWN_SDC=own_timing_flat_tight.sdc``     ``flat: func SS setup misses by -566.1 ps``
                    (600 ps of setup uncertainty)
own-clock           ``OWN_SDC=own_clock_skewed.sdc``          ``worst u_tile3/u_queue.input_beat_q[275]$_DFF_P_/CLK at``
                    (``u_tile3``'s clock buffers 40% slower)  ``636.8 ps (+63.3 ps), 524 beyond 50 ps`` at SS
==================  ========================================  ===============================================================

The scan bad inputs also show as broken links in the chain trace, which
fails the check by itself. A bash script that was edited while it ran ended
with a syntax error, and its check printed ``FAIL (did not finish)``.

Not run before routing
----------------------

When the bad inputs above were tried, no check had seen a routed database,
signoff's final netlists, its SPEF or its power run. The keep-outs had not
been judged for wires, and the grid had not been compared after routing. The
flow's top database had no clock tree, so own-clock stopped at ``no clock
tree`` on it. The scan simulation ran on the placed netlists, and the IR
figures rested on estimated power without the top's clock tree.

On the routed databases
-----------------------

``make own-checks THREADS=5`` on the routed tile of 2df60b0 and the routed
top of 4ed0084, after both levels' whole sign-off runs, in 25 minutes; the
same checks ran as the last step of ``make-signoff-1`` and ``make-signoff-2``
(``runs/make-signoff.rst``) on the same databases, with the same lines:

=================  =======  ==================================================================
check              result   lines
=================  =======  ==================================================================
own-scan tile      PASS     8 chains of 596 and 597 flops shift (``build/tile/6_final.odb``)
own-scan top       PASS     10 chains shift through all eight tiles: 4,768 to 4,776 flops on
                            chains 0 to 7, 448 on chain 8 (core spine), 67 on chain 9 (AXI)
own-xprop          PASS     ``XPROP PASS: no control output unknown``
own-timing-flat    FAIL     ``flat: func FF hold wns -0.3 tns -0.3 ps``, on
                            ``u_spine.u_regs.ack_rdata[3]`` to ``u_axi_bridge.s_axi_rdata[3]``;
                            func and shift setup at SS and shift hold at FF met; every session
                            reports ``Found 2790 unannotated drivers``
own-floorplan-top  PASS     channels 3.984 um; 0 cells and 0 signal wires on M1 to M7 in the
                            keep-outs (16,427 nets); SLVT 14.6% of 25,507 tile cells and 7.1%
                            of 9,219 top cells; tile 51.6% over the L after placement
own-ir             PASS     worst 1.13% on VDD (``u_tile4``) and 1.23% on VSS (``u_tile4``,
                            ``u_tile6``), bump to tile cell at 1.25x, against 3%. The power
                            is the check's own estimate (0.5 toggles a cycle on the data
                            inputs, 15.3 mW a tile), which lies above sign-off's power runs
                            (tile 7.79 mW, top cells 3.69 mW), so the drop was not scaled
own-grid           PASS     every grid shape unchanged after routing: 18,615 at the tile,
                            85,944 at the top
own-clock          PASS     port registers within 35.6 ps of their mean at SS (468.0 ps) and
                            23.8 ps at FF (313.6 ps), none beyond 50 ps
=================  =======  ==================================================================

Current density was not looked at. The 2,790 unannotated drivers of the flat
timing, listed once with ``report_parasitic_annotation -report_unannotated``
at func and SS, are 2,767 dummy clock loads with unconnected outputs
(``clkload*``: 2,744 in the tiles, 23 in the top) and the 23 unread AXI
inputs; none drives a loaded net.

The clock-domain lines that ``own-timing-flat`` prints since 681d28d first
stopped its ``shift`` session at SS (``domain error: argument not in valid
range``), in a trial on the make-signoff-2 netlists: in ``shift`` the
registers behind the held-open clock gates have no clock in OpenSTA, and
their infinite arrivals entered the mean. Such pins are now left out and the
counts are printed; the trial's ``func`` sessions and the later
make-signoff-3 run passed.

``own-ir`` draws its maps at its own power estimate. One scratch session,
not part of the flow, tried to put sign-off's per-instance powers of the
make-signoff-3 tile (``power/instances.tsv``, 7.53 mW) into OpenROAD's
solver with ``psm::set_inst_power`` before ``analyze_power_grid`` on VDD.
Only 42,272 of the 48,109 names were found as written (5.16 mW), and the
solver reported a total of 9.68 mW and a worst drop of 4.19 mV, against
sign-off's 2.17 mV. The set powers therefore did not replace the solver's
own estimate, and the trial was not followed further; no map at exactly the
workload's power was drawn.

At sign-off's instance powers
-----------------------------

Since 8dc2b8e ``own-ir`` draws no power of its own. Every cell draws the
power that sign-off's power run gave it (``power/instances.tsv`` of each
level, from the workload's activity over the window that the limits name),
and every tile at the top draws the sum of the tile's table. Three scratch
sessions on release-1.0's tile database and its whole-run power table
(7.533 mW, 48,109 instances) found why the trial above went wrong:

- Names. The table strips the backslashes of escaped names; the database
  keeps them. With both sides stripped, all 48,109 names of the table are
  found, and the check now fails when one is not
  (``tests/cases/own_ir_unknown.tsv``:
  ``u_ring.no_such_cell: 1 instances of tests/cases/own_ir_unknown.tsv are
  not in build/tile/6_final.odb``, ``own-ir: FAIL (the tile's analysis did
  not finish)``).
- The solver's load. OpenROAD's solver takes the timing engine's own power
  for every instance with a Liberty cell and then adds the power set for it,
  on the same nodes; its printed total counts the set figure in place of
  the engine's, so it hides the sum. With Liberty loaded, the SS libraries
  and a 1 ns clock, the same table gave a printed total of 7.53 mW and a
  worst drop of 4.27 mV (VDD) and 4.87 mV (VSS); with no Liberty, 7.53 mW and
  2.17 mV and 2.27 mV, which are sign-off's figures for that table (2.17 and
  2.25 mV). In the earlier trial the 5,837 names not found would have drawn
  the engine's estimate in the printed total, which would explain its
  9.68 mW; that trial was not repeated.
- Units. Without Liberty the timing engine has no units for the kit's layer
  resistances (``setRC.tcl``, kOhm per um), so the check writes them into the
  technology as ohms per square and per cut, which the solver reads when the
  engine has none.

The check now loads no Liberty, and compares the solver's printed total for
each rail with the power it set; they differ by more than 0.5% only if a
load was lost or added. On the bad input of 80 mW in one tile cell
(``OWN_TILE_POWER=own_ir_power.tsv``) it fails on all 18 sums, as before.

A weakness of the check as it stands: a cell of the layout that the power
table leaves out draws nothing. The check counts such cells and prints the
count (``0 cells unlisted`` at both levels in window-1.0 and release-1.0.1),
but it does not fail on them, so a table that lost rows would understate the
drop. The bad input above is such a table (48,108 tile cells unlisted) and
fails only through its one heavy cell.

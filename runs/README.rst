Runs
====

One row per run. Figures are at SS, 0.63 V, 100 C for setup and at FF for
hold, in the ``func`` mode unless the record says otherwise. A dash means the
run did not reach the stage that gives the figure. Each run that decided
something has its own record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial_synthesis
     - dc54673
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,754 (19,627 cells)
     - ``trial_synthesis``
   * - tile-place GROUPS 128
     - dc54673
     - tile
     - placement
     - +11.9
     - 0
     - +8.6 (ideal clock)
     - \-
     - \-
     - 3,832
     - ``tile-place-outline``
   * - tile-place scan_en tree
     - before dc54673 (GROUPS 64, RTL not yet committed)
     - tile
     - placement
     - +24.4
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``tile-place-scan-enable``
   * - top-place first
     - 0ae66b6
     - top
     - placement
     - +139.6
     - 0
     - +13.6 (ideal clock)
     - \-
     - \-
     - 697 (7,050 cells)
     - ``top-place-first``, ``top-pdn-sizing``
   * - ci-3095392 tile
     - 3095392
     - tile
     - placement
     - +1.0
     - 0
     - +8.7 (ideal clock)
     - \-
     - \-
     - 3,210
     - ``ci-3095392``
   * - ci-3095392 top
     - 3095392
     - top
     - placement
     - +161.7
     - 0
     - +13.7 (ideal clock)
     - \-
     - \-
     - 697 (7,050 cells)
     - ``ci-3095392``
   * - ci-8d59acd tile
     - 8d59acd
     - tile
     - placement
     - +1.0
     - 0
     - +8.7 (ideal clock)
     - \-
     - \-
     - 3,210
     - ``ci-8d59acd``
   * - backend first pass, tile
     - after c5319f6 (working tree)
     - tile
     - detailed route, not finished
     - +4.8 (global route)
     - 0
     - +5.3 (global route)
     - 0
     - 723 router violations after 3 iterations
     - about 3,800
     - ``backend-first-pass``
   * - backend first pass, top
     - after c5319f6 (working tree)
     - top
     - detailed route, not finished
     - +76.6 (global route)
     - 0
     - +5.0 (after the tree)
     - 0
     - \-
     - \-
     - ``backend-first-pass``
   * - tile route, per-layer capacity
     - 2df60b0 (working tree)
     - tile
     - GDS
     - +5.7 (flow, extracted)
     - 0
     - +0.2 (flow, FF)
     - 0
     - 0 router violations
     - 3,792 (25,507 cells)
     - ``tile-route-m2``
   * - tile hold repair on the routed tile
     - 2df60b0 (working tree)
     - tile
     - ECO route, stopped
     - +5.7
     - 0
     - +0.165 before
     - \-
     - 275,761 markers at 40% of the first pass
     - \-
     - ``tile-hold-eco``
   * - tile-full, signoff
     - 2df60b0
     - tile
     - sign-off, FAIL (record only)
     - +10.9
     - 0
     - +0.165
     - 0
     - 0
     - 3,792
     - ``tile-signoff``
   * - abus_tile --record, signoff
     - 2df60b0
     - tile
     - sign-off, PASS
     - +10.9
     - 0
     - +0.165
     - 0
     - 0
     - 3,792
     - ``tile-signoff``
   * - top first route and signoff
     - 2df60b0 + 70afe17
     - top
     - sign-off, FAIL
     - +94.3
     - 0
     - -4.9 (5 endpoints)
     - 0
     - 205 (M9.W.5 24, WELL.S.2 181)
     - 777 (7,577 cells)
     - ``top-first-signoff``
   * - top hold repair on the routed top
     - 2df60b0 + 70afe17
     - top
     - ECO route, stopped
     - +103.3 (flow)
     - 0
     - -11.3 (flow) before
     - \-
     - 133,084 markers at 60% of the first pass
     - \-
     - ``top-first-signoff``
   * - abus_top --record, signoff
     - 4ed0084
     - top
     - sign-off, FAIL (slack)
     - +95.2
     - 0
     - -0.261 (1 endpoint)
     - 0
     - 0
     - 908 (9,219 cells)
     - ``top-first-signoff``
   * - make-signoff-1
     - 2df60b0 to 1f3769d
     - both
     - make signoff, clean clone
     - tile +10.9, top +95.2
     - 0
     - tile +0.165, top -0.261
     - 0
     - 0
     - as above
     - ``make-signoff``
   * - ci-145f63c
     - 145f63c
     - both
     - CI: 8 of 8 steps passed, 18 min 50 s
     - tile +1.0 (placement)
     - 0
     - +8.7 (ideal clock)
     - \-
     - \-
     - \-
     - ``ci-145f63c``
   * - make-signoff-2
     - 145f63c (clone of make-signoff-1)
     - both
     - make signoff: tile PASS, top OPEN (slack)
     - tile +10.9, top +95.2
     - 0
     - tile +0.165, top -0.261 (1 endpoint)
     - 0
     - 0
     - tile 3,792 (25,507 cells), top 908 (9,219 cells)
     - ``make-signoff``

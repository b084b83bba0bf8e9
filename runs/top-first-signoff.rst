Top: first routed database and first whole sign-off run
=======================================================

``make top-final THREADS=5`` on the tile's routed views (``build/tile/views``
from ``6_final.odb`` of 2df60b0), then ``signoff run signoff/abus_top.toml
-j 6`` beside a run of the tile's own configuration.

Flow
----

Global route had no overflow (12.3% of the capacity used); detailed route
ended at 0 violations after 1,946 s at 5 threads. The final stage gave::

   clock: spine registers at 479.2 ps at SS, 281.0 ps at FF (mean)
   clock: axi_clk registers at 514.1 ps at SS, 291.9 ps at FF (mean)
   clock: tile insertion from Liberty 186.8 ps at SS, 127.7 ps at FF
   worst slack max 103.3
   worst slack min -11.3
   final: 7577 top cells, 777 um2, 8.6% SLVT

The tiles' registers sat 21 to 33 ps before the spine's at SS and within
6 ps of them at FF.

Sign-off
--------

``SIGNOFF FAIL abus_top``: 24 checks passed; failed structure, drc, slack,
electrical, levels and record (44.7 minutes)::

   fail constant_output: 15 constant outputs not listed under [[allow]] ...
   fail unread_input: 23 unread inputs not listed under [[allow]] ...
   fail rule/M9.W.5: 24 of 'Max. width of M9 : 2000nm' at (238.90, 67.36) ...
   fail rule/WELL.S.2: 181 of 'Min. horizontal spacing between WELL : 54nm' at (488.53, 8.57) ...
   fail hold/func/FF: -0.004942 ns (at least 0), u_spine.u_regs.ack_rdata[1]$_SDFF_PN0_/QN
        to u_spine.u_axi_bridge.s_axi_rdata[1]$_SDFF_PP0_/D; 5 of 5797 endpoints miss
   fail slew/func/SS: 8 pins over; worst place814/A 0.4141 ns (at most 0.32)
   fail abus_tile: no run of its own has judged this GDS
   error run: runs/signoff.csv has no row for abus_top

Passed among others: setup +94.3 ps at SS, clocks (skew 40 ps, port skew
18 ps, slew 51 ps), routing (0 router violations), ir (0.48% on each rail,
fed at the 432 bump points of each net), bench, coverage, gatesim, equiv,
rtl, crossings, lvs. Power read 3.46 mW, with the note "the power of
abus_tile is only what Liberty and power.macro_mw state": the tile's own run
had emptied its report folder when the top's power check ran, so the tiles'
power is missing from this run's power and drop.

Causes and fixes
----------------

===================  =========================================================  =============================================
check                cause                                                      fix
===================  =========================================================  =============================================
structure            register-map bits that no register holds                   ``[[allow]]`` entries with the register map's
                                                                                reasons (``signoff/abus_top.toml``)
drc M9.W.5           18 um M9 straps; the kit allows 2 um                       groups of seven 1.6 um straps, 1.1 um apart
drc WELL.S.2         the south tiles sit on M5 tracks, off the site grid, and   ``cut_rows -halo_width_x 0.108``
                     rows cut flush left end caps 18 nm from the tiles' wells
slack (hold)         hold repaired on global-route estimates came out 16 ps     hold repair keeps 20 ps at global route
                     short in the flow (-11.3 ps) and 4.9 ps short in
                     sign-off, on core-to-AXI paths and a scan input
electrical (slew)    configuration read-back nets of 150 um from the tiles to   ``repair_design -slew_margin 30 -cap_margin 20``
                     the register block: 414 ps on extracted wires, under the
                     limit on estimates
levels, power        the tile's run was going on beside the top's               the tile's run comes first (``make signoff``
                                                                                runs them in that order)
record               no row yet                                                 ``--record`` once the run passes
===================  =========================================================  =============================================

Hold repair on the routed database, stopped
-------------------------------------------

A stage between routing and the final stage extracted the routed top,
repaired hold at FF with 8 ps of margin (49 buffers, 97 nets' wires
destroyed, every other cell locked) and ran the detailed router. Its first
pass stood at ``Completing 60% with 133084 violations`` after 11 minutes,
the same divergence as the tile's (``tile-hold-eco``), so it was stopped and
the stage dropped in favour of the margins above. Why the router treats the
kept wiring so is not known; the routed-database ECO stays open for closure.

After the fixes
---------------

``make top-final THREADS=5`` on 4ed0084 (the working build, the same tile),
then ``signoff run signoff/abus_top.toml -j 5 --record``. Repair at global
route found 51 slew violations (91 buffers in 49 nets) and 1,390 hold
endpoints (1,625 hold buffers); hold stood at +19.8 ps there. Detailed route
ended at 0 violations after 1,804 s. The final stage gave::

   worst slack max 104.3
   worst slack min -1.2
   final: 9219 top cells, 908 um2, 7.1% SLVT

Sign-off (45.3 minutes): 28 checks passed, drc among them (0 violations on
140 of 700 windows), levels (the tile's passing run of this GDS) and
electrical; power 66.0 mW with the tiles, ir 0.726% on VDD and 0.547% on VSS
from 1,296 and 1,728 feed points. Only slack failed::

   fail hold/func/FF: -0.000261 ns (at least 0), u_spine.u_regs.ack_rdata[3]$_SDFF_PN0_/QN
        to u_spine.u_axi_bridge.s_axi_rdata[3]$_SDFF_PP0_/D; 1 of 5797 endpoints miss

Every hold path had at least +19.8 ps at global route, so this one lost at
least 20 ps to the extracted wires. Its figures went to ``runs/signoff.csv``, and the miss to
``signoff/pending``. ``make-signoff-2`` gave the same figures from the clean
clone (``runs/make-signoff.rst``).

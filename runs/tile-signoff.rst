Tile: whole sign-off runs on the routed tile
============================================

The tile of 2df60b0 (``make tile-final tile-views THREADS=5``: the route stage
of ``runs/tile-route-m2.rst``, 0 router violations after 96 minutes of
detailed routing) was judged three times by ``signoff run
signoff/abus_tile.toml``, each on the same database:

==================  ===========================  ==========  =======================================
run                 verdict                      time        what it settled
==================  ===========================  ==========  =======================================
``tile-full``       FAIL: record only            24.6 min    every other check passes
``--record``        PASS                         18.5 min    ``runs/signoff.csv`` rows for abus_tile
whole, default out  PASS (record 17 of 17)       38.4 min    the run that the top's ``levels`` reads,
                                                             on the GDS rewritten by the final stage
                                                             of 70afe17 (same netlist and views)
==================  ===========================  ==========  =======================================

Figures (all three alike)::

   slack        setup +10.9 ps at SS (u_ring.ring_out_data[57] to ring_out_data[57])
                hold +0.165 ps at FF (a scan hop in u_tables), +17.6 ps at SS
   clocks       latency 219 ps at SS, skew 32 ps, port skew 19 ps, slew 20 ps
   power        7.79 mW at SS on test=workload (clock 4.04 mW, leakage 0.96 mW)
   ir           VDD 0.329%, VSS 0.334% (at most 0.8%), fed at the 29 M6 pin shapes of each rail
   drc          0 violations on 36 of 72 windows; 16,918 markers in 13 rules that stock blocks break too
   routing      0 router violations, 164,372 um of signal wire
   placement    25,507 cells, 3,792 um2, 56.6% of the core (61.3% over the L)
   coverage     100% of lines and branches; mutants 100% and 100%

The hold figure is the tile's weak point: the scan hops of the table
registers have no margin left for the flat timing of the assembled bus,
which can read a block's hold some picoseconds worse than the block alone.

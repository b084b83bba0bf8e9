Clock power of release 1.0.1 by component
==========================================

Sign-off counts 4.48 mW of the tile's 10.44 mW as clock power, and 1.66 mW
of the top's own 4.06 mW (the top's 87.56 mW holds eight tiles at 10.44 mW
each). That figure is the sum over every instance with a clock on an output
pin. We split it over the parts of the clock network to see what the clock
gates, the tree builder's delay buffers and dummy loads, and the wires cost.

What was run
------------

``scripts/own/clock_power.sh`` ran on the sign-off runs of release 1.0.1,
in the build folder of the release run's own clone (``RELEASE`` below), from
a checkout of 39ee1ad with the new scripts added::

   scripts/own/clock_power.sh $RELEASE/build/signoff/abus_tile tile $WORK/tile
   scripts/own/clock_power.sh $RELEASE/build/signoff/abus_top top $WORK/top

Everything is at SS, 0.63 V, 100 C, with the activity of the workload run
``test=workload,seed=1`` counted over its full-rate window, 6,205 to
18,609 ns. The OpenROAD step reads the fifteen SS Liberty files that
sign-off's power run read (and the tile view ``power/macro0.lib`` at the
top), ``layout/final.odb`` and ``parasitics/SS.spef``. It writes every net
that a clock group instance drives, with its wire capacitance and the
capacitance of each load pin. The Python step then gives each instance's
internal and leakage power to its own component and splits its switching
power over its output net in proportion to capacitance: the wire share to
the clock wires, a register clock pin's share to that register's unit, and
a buffer's or gate's input pin share to that cell's component. Level, in the
detailed tables of ``clock_power.txt``, counts the clock cells between the
port and the cell.

The capacitances reproduce sign-off's switching power: at 0.63 V and the
window's toggle rates they give 1.0947 mW for the tile's clock nets and
0.4321 mW for the top's, as sign-off does, with no net more than 0.06% off.
The tile took 10.3 s (9 s of it in OpenROAD) and the top 6.8 s.

Results
-------

In the tables, "cells mW" is the internal and leakage power of the cells
and "total mW" adds the switching power charged to their input pins. Count
is instances for cells, load pins for pins and driven nets for wires.

Tile, 1,802 instances, 4.483 mW:

============================================================  =====  ========  ========  ======
component                                                     count  cells mW  total mW   share
============================================================  =====  ========  ========  ======
free-running, clk, ``clkbuf_*`` tree buffers                    205     1.125     1.210   27.0%
free-running, clk, ``clkload*`` dummy loads                      77     0.203     0.245    5.5%
free-running, clk, ``delaybuf_*`` delay buffers                  61     0.596     0.652   14.5%
table gates                                                     384     0.328     0.664   14.8%
trees under table gates, ``clkbuf_*`` tree buffers              576     0.411     0.411    9.2%
trees under table gates, ``clkload*`` dummy loads                95     0.032     0.032    0.7%
other gates, u_filter                                             2     0.003     0.005    0.1%
other gates, u_queue                                              4     0.004     0.007    0.2%
trees under other gates, u_filter, ``clkbuf_*`` tree buffers     72     0.397     0.426    9.5%
trees under other gates, u_filter, ``clkload*`` dummy loads      55     0.148     0.176    3.9%
trees under other gates, u_queue, ``clkbuf_*`` tree buffers     155     0.105     0.108    2.4%
trees under other gates, u_queue, ``clkload*`` dummy loads      116     0.035     0.038    0.9%
register clock pins, tile top level, free-running                 4               0.001    0.0%
register clock pins, u_filter, free-running                     296               0.054    1.2%
register clock pins, u_filter, under gates                      536               0.097    2.2%
register clock pins, u_queue, free-running                       11               0.002    0.0%
register clock pins, u_queue, under gates                      1104               0.012    0.3%
register clock pins, u_request, free-running                      7               0.001    0.0%
register clock pins, u_ring, free-running                       281               0.052    1.1%
register clock pins, u_tables, free-running                      39               0.007    0.2%
register clock pins, u_tables, under gates                     2496               0.000    0.0%
clock wires, free-running                                       266               0.207    4.6%
clock wires, under gates                                       1193               0.074    1.7%
sum                                                            1802               4.483  100.0%
============================================================  =====  ========  ========  ======

Top, 231 instances, 1.665 mW:

========================================================================  =====  ========  ========  ======
component                                                                 count  cells mW  total mW   share
========================================================================  =====  ========  ========  ======
free-running, axi_clk, ``axi_clk_delay_*`` balance chain                     21     0.105     0.114    6.9%
free-running, axi_clk, ``clkbuf_*`` tree buffers                              7     0.035     0.038    2.3%
free-running, axi_clk, ``clkload*`` dummy loads                               1     0.000     0.000    0.0%
free-running, axi_clk, ``delaybuf_*`` delay buffers                           2     0.010     0.011    0.7%
free-running, clk, ``clkbuf_*`` tree buffers                                 51     0.294     0.319   19.1%
free-running, clk, ``clkload*`` dummy loads                                   9     0.028     0.047    2.8%
free-running, clk, ``delaybuf_*`` delay buffers                              65     0.634     0.694   41.7%
free-running, clk, ``u_tile*_clock_buffer`` tile pin buffers                  8     0.043     0.046    2.7%
free-running, clk, ``wire*`` repair buffers                                   3     0.014     0.015    0.9%
other gates, u_spine.u_axi_bridge                                             4     0.003     0.004    0.3%
other gates, u_spine.u_regs                                                   9     0.010     0.018    1.1%
trees under other gates, u_spine.u_axi_bridge, ``clkbuf_*`` tree buffers     12     0.014     0.014    0.9%
trees under other gates, u_spine.u_axi_bridge, ``clkload*`` dummy loads       3     0.001     0.002    0.1%
trees under other gates, u_spine.u_regs, ``clkbuf_*`` tree buffers           27     0.041     0.043    2.6%
trees under other gates, u_spine.u_regs, ``clkload*`` dummy loads             9     0.002     0.002    0.1%
abus_tile clk pins                                                            8               0.025    1.5%
register clock pins, u_axi_reset_sync, free-running                           2               0.000    0.0%
register clock pins, u_core_reset_sync, free-running                          2               0.000    0.0%
register clock pins, u_spine, free-running                                    1               0.000    0.0%
register clock pins, u_spine.u_ack_counter, free-running                    120               0.022    1.3%
register clock pins, u_spine.u_arbiter, free-running                         40               0.007    0.4%
register clock pins, u_spine.u_axi_bridge, free-running                      15               0.001    0.1%
register clock pins, u_spine.u_axi_bridge, under gates                       52               0.000    0.0%
register clock pins, u_spine.u_layer_end, free-running                        6               0.001    0.1%
register clock pins, u_spine.u_regs, free-running                            54               0.010    0.6%
register clock pins, u_spine.u_regs, under gates                            214               0.004    0.2%
register clock pins, u_spine.u_reset_pipeline, free-running                  13               0.002    0.1%
clock wires, free-running                                                   157               0.220   13.2%
clock wires, under gates                                                     52               0.004    0.2%
sum                                                                         231               1.665  100.0%
========================================================================  =====  ========  ========  ======

Both sums equal ``clock_power_mw`` to the fourth decimal, and both runs end
with ``clock-power: PASS``.

Where the power goes
--------------------

In the tile, the free-running tree takes 2.11 mW (47%), of which the 61
``delaybuf_*`` cells (all BUFx16f) take 0.652 mW (14.5%). They form chains
ahead of the register tree (``clkbuf_regs_0_core_clk``) and ahead of some
branches of the tree that feeds the clock gates. The 343 ``clkload*`` dummy
loads, gated or not, take 0.492 mW (11.0%). BUFx16f is the largest cell
count, 682 cells for 1.365 mW (30.5%), and 576 of them sit under the table
gates.

The table gates are the next item. There are 384 of them, a mask gate and a
base gate for each of the 192 entries (two banks of 96), and none of them
opens in the window, so the 2,496 flops behind them draw nothing at their
clock pins. The gates still cost 0.664 mW: 0.328 mW of their own internal
and leakage power and 0.336 mW of switching at their clock pins. Each base
gate also drives three BUFx16f that leak 0.71 uW each while idle, 0.411 mW
in all, which is 43% of the tile's 0.953 mW leakage. One entry costs 5.76
uW: 4.04 uW for the base gate and the tree to its 12 flops, and 1.72 uW for
the mask gate, which clocks a single flop. The two filter stage gates open
in 99% of the cycles and cost 0.456 mW and 0.313 mW, each with its tree,
wires and register pins. Clock wires take 0.281 mW (6.3%) and register clock
pins 0.226 mW (5.0%).

At the top, 65 ``delaybuf_*_core_clk`` cells take 0.694 mW (41.7%). They
delay the ``core_clk`` register tree (15 in a row ahead of
``clkbuf_regs_0_core_clk``) and every ``u_bus_gate`` (9 to 11 ahead of each)
to the tiles' insertion delay, which the tree builder reads from the tile's
Liberty view. Seven tiles are reached through the ``clkbuf_*`` tree alone
and ``u_tile7`` after two delay buffers, each through one BUFx8 at its
``clk`` pin (``u_tile*_clock_buffer``, 0.046 mW for the eight). The
``axi_clk_delay_*`` chain of 21 BUFx16f, which brings the ``axi_clk``
registers level with their ``core_clk`` partners, adds 0.114 mW. The top's
clock wires take 0.224 mW (13.4%, against 6.3% in the tile). The largest
nets are branches toward the tiles and of the register tree, up to 22 fF
each. BUFx16f makes up 137 of the 231 cells and 0.947 mW (56.9%).

Registers on a free clock with idle data
----------------------------------------

We took the D pin toggle rate of every flop on a free-running clock from
``activity/activity.tcl`` and call a flop idle when its D pin toggles less
than 0.01 times a clock cycle in the window.

=====  ============================  =====  ====  =============  ===========
level  unit                          flops  idle  clock pins mW  internal mW
=====  ============================  =====  ====  =============  ===========
tile   ``u_tables``                     39    22          0.004        0.022
tile   ``u_filter``                    296    16          0.003        0.016
tile   ``u_request``                     7     7          0.001        0.007
tile   ``u_ring``                      281     6          0.001        0.006
tile   ``u_queue``                      11     5          0.001        0.005
tile   tile top level                    4     4          0.001        0.004
top    ``u_spine.u_ack_counter``       120   120          0.022        0.124
top    ``u_spine.u_arbiter``            40    40          0.007        0.041
top    ``u_spine.u_regs``               54    28          0.005        0.028
top    ``u_spine.u_reset_pipeline``     13    13          0.002        0.014
top    ``u_spine.u_axi_bridge``         15     8          0.001        0.004
top    ``u_spine.u_layer_end``           6     6          0.001        0.006
top    reset synchronizers               4     4          0.000        0.003
top    ``u_spine``                       1     1          0.000        0.001
=====  ============================  =====  ====  =============  ===========

In the tile, 60 of the 638 free-clock flops are idle. They are the
configuration read path of ``u_tables`` (``cfg_rdata``, ``group_q`` and the
handshake flags), all of ``u_request``, the control flags (acknowledgment,
valid, last, hit, tail) and source fields of ``u_filter`` and ``u_ring``,
which hold their value through full-rate traffic, and the reset and tile
number flops. The 256-bit ``u_filter.stage1_data_q`` and
``u_ring.ring_out_data`` toggle with the data, as they should at full rate.
At the top, 220 of 253 flops are idle, among them every flop of
``u_spine.u_ack_counter`` and ``u_spine.u_arbiter``, which see 27 grants in
the whole run. The clock pins of all idle flops come to 0.011 mW in the tile
and 0.039 mW at the top, and their internal power, which sign-off books
under the sequential group, to 0.060 mW and 0.221 mW.

Bad inputs
----------

Two edits of the tile's power table, applied through
``CLOCK_POWER_TABLE_EDIT``, each make the check fail::

   CLOCK_POWER_TABLE_EDIT=tests/cases/own_clock_power_doubled.sed ...
   clock-power: FAIL (components sum to 4.4941 mW, not sign-off's 4.4830 mW)

   CLOCK_POWER_TABLE_EDIT=tests/cases/own_clock_power_dropped.sed ...
   clock-power: FAIL (clock group instance clkbuf_leaf_3_clk has no row in instances.tsv)

The first doubles the internal power of ``clkbuf_0_clk`` (11 uW, 0.25% of
the sum), and the second leaves out the row of ``clkbuf_leaf_3_clk``.

What this does not cover
------------------------

The split of a net's switching power over its wire and pins is our
convention, since OpenSTA charges the whole net to its driver. Glitch power
is left out, as in sign-off, because the activity comes from a run without
cell delays. The port nets ``clk`` and ``axi_clk`` are driven by no instance
and appear in no power figure; at the window's rates they would switch
0.0031 mW in the tile and 0.0022 mW at the top. The flops' own clock-driven
internal power stays in the sequential group (1.985 mW of internal power in
the tile and 0.296 mW at the top), and ``clock_power.txt`` lists it by unit
for reference only. Only SS was run. The check is not yet a make target and
is not part of ``make own-checks``.

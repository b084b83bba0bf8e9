Integration
===========

Jasperware-ABUS reaches the chip as one hard block, ``abus_top``, 498.58 by
134.73 um. It holds the eight tiles (``abus_tile``, hardened once) in two rows
on either side of the spine. Each core abuts the die edge in front of its own
tile, and its activation banks sit in that tile's notch. The block brings its
own grid up to M9 under a bump array of its own. Clocks, resets, the AXI4-Lite
port, the sequencer and the test pins enter at the west end of the spine.

Ports and cycle timing are specified in the interface document, and the
inside of the design in the specification. The bump-to-grid plan is in the
power grid document. Figures that come from a run name it. They are from
the run of release 1.1, ``release-1.1`` (``runs/release-1.1.rst``), unless
they name another.

Placement
---------

The origin is the die's south-west corner. The north row is unrotated and
runs west to east. The south row is turned 180 degrees and runs east to west,
so the ring comes back along the spine.

===========  ===========  =============  ==============================  ==========
tile         orientation  origin (um)    notch keep-out (um)             core edge
===========  ===========  =============  ==============================  ==========
``u_tile0``  R0           10.0, 73.3     97.5, 111.6 to 126.6, 134.7     north
``u_tile1``  R0           130.6, 73.3    218.1, 111.6 to 247.3, 134.7    north
``u_tile2``  R0           251.3, 73.3    338.7, 111.6 to 367.9, 134.7    north
``u_tile3``  R0           371.9, 73.3    459.4, 111.6 to 488.5, 134.7    north
``u_tile4``  R180         371.9, 3.1     371.9, 0 to 401.1, 23.1         south
``u_tile5``  R180         251.3, 3.1     251.3, 0 to 280.4, 23.1         south
``u_tile6``  R180         130.6, 3.1     130.6, 0 to 159.8, 23.1         south
``u_tile7``  R180         10.0, 3.1      10.0, 0 to 39.2, 23.1           south
===========  ===========  =============  ==============================  ==========

The values follow from the rules of ``flow/top/floorplan.tcl`` on the
116.64 by 58.32 um tile, rounded to 0.1 um. The south row is moved by less
than one track from the site grid, so that its M4 and M5 pins fall on the
top's tracks. The DEF holds the exact origins. Between the rows lies the spine
(y = 61.4 to 73.3 um), and along both die edges runs a 2.97 um strip of port
buffers. The channels between tiles in a row are 3.984 um wide, and the end
columns 10 um.

Each keep-out is the notch of its tile together with the strip in front of it,
down to the die edge. It holds no cell, no row and no signal wire on M1 to M7.
The M8 and M9 straps of the bus's grid cross it, so whatever is placed in a
notch (the core's banks) can use M1 to M7 there. The top's hand-off abstract
leaves every keep-out open on M1 to M7 and obstructs the rest of the outline
(``doc/handoff.rst``).

Pins
^^^^

=======================  ==============================  =====  ======  =====  =============================================
interface                ports                           pins   edge    layer  position
=======================  ==============================  =====  ======  =====  =============================================
producer of core k       ``core<k>_prod_*``              279    north   M5     k = 0 to 3, in front of ``u_tile<k>``,
                                                                               west end of the tile's core pins
bank writes of core k    ``core<k>_bank_*``              308    north   M5     k = 0 to 3, between the producer pins and
                                                                               the notch
producer of core k       ``core<k>_prod_*``              279    south   M5     k = 4 to 7, east end of the tile's core pins
bank writes of core k    ``core<k>_bank_*``              308    south   M5     k = 4 to 7, between the notch and the
                                                                               producer pins
AXI4-Lite slave          ``s_axi_*``                     110    west    M4,    in the spine's band, y = 61.9 to 72.8 um,
                                                                        M6     order chosen by the pin placer
sequencer                ``seq_*``                       3      west    M4,    as above
                                                                        M6
clocks, resets, test     ``clk``, ``axi_clk``,           26     west    M4,    as above
                         ``rst_n``, ``axi_rst_n``,                      M6
                         ``test_mode``, ``scan_en``,
                         ``scan_in[9:0]``,
                         ``scan_out[9:0]``
=======================  ==============================  =====  ======  =====  =============================================

The block has 4,835 signal ports. A core port sits on the die edge at exactly
the x of the tile pin that it reaches, on the same M5 track, with its own
BUFx2 in the strip between them. The pins of core k lie within these spans:

=====  ======  ==================  =====  ======  ==================
core   edge    x (um)              core   edge    x (um)
=====  ======  ==================  =====  ======  ==================
0      north   11.0 to 96.5        4      south   402.1 to 487.5
1      north   131.6 to 217.1      5      south   281.4 to 366.9
2      north   252.3 to 337.7      6      south   160.8 to 246.3
3      north   372.9 to 458.4      7      south   40.2 to 125.6
=====  ======  ==================  =====  ======  ==================

A few AXI4-Lite bits carry nothing, because no register holds them. The
inputs ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata``
bits 12 to 15 and 17 to 31 are not read. The outputs ``s_axi_bresp[0]``,
``s_axi_rresp[0]`` and ``s_axi_rdata`` bits 13, 15, 18 to 21, 23, 25 to 29
and 31 are always 0. ``signoff/abus_top.toml`` lists them with their reasons.

Clocks
------

================  ===========  ======  =======
clock (SDC name)  port         func    shift
================  ===========  ======  =======
``core_clk``      ``clk``      1.0 ns  10 ns
``axi_clk``       ``axi_clk``  2.0 ns  10 ns
================  ===========  ======  =======

``axi_clk`` must come from the same source as ``clk`` and rise with every
other rising edge of ``clk`` at the ports. Both clocks have a 50% duty cycle,
and in ``shift`` both run at 100 MHz with their rising edges together. The
constraints define both at their ports with no latency and no offset between
them, and time every path between the two domains as a path of related
clocks. No clock groups or false paths separate them. Any skew between ``clk``
and ``axi_clk`` at the ports therefore comes out of the clock uncertainty
(setup 30 ps on ``core_clk`` and 60 ps on ``axi_clk``, hold 10 ps on both) and
out of the crossing paths' own slack. In ``release-1.1`` the worst
crossing from ``core_clk`` to ``axi_clk`` keeps 26.2 ps of hold slack at FF
and the worst from ``axi_clk`` to ``core_clk`` 39.7 ps. The top's final stage
gives these on the flow's extraction, and flat timing of both levels on
sign-off's parasitics gives the same. A late ``axi_clk`` at the port comes
straight off the first figure.

The block carries its own trees from the ports to every register. The spine's
tree drives each tile's ``clk`` pin through its own buffer and is delayed to
match the tiles' internal insertion delay. A chain of BUFx12f sits between the
``axi_clk`` port and its tree. The clock-tree stage adds one cell at a time
until the mean arrival of the ``axi_clk`` registers equals that of the
``core_clk`` registers they exchange data with (``u_regs`` and
``u_reset_pipeline``) at FF, with clock wires estimated on M7
(``flow/top/cts.tcl`` and ``flow/top/balance.tcl``).

.. list-table:: Clock arrival inside the block, from the port
   :header-rows: 1
   :widths: 40 12 12 36

   * - figure
     - SS
     - FF
     - run
   * - ``core_clk`` at the registers on paths across a tile boundary, in the
       tiles and the spine, mean of the latest arrivals (flat, with sign-off's
       parasitics)
     - 446.2 ps
     - 297.0 ps
     - ``release-1.1`` (``own-clock``)
   * - the same registers, worst distance from that mean
     - 45.3 ps
     - 33.0 ps
     - ``release-1.1`` (``own-clock``)
   * - ``core_clk`` at the spine's registers, mean (late at SS, early at FF)
     - 470.8 ps
     - 274.3 ps
     - ``release-1.1``, the top's final stage
   * - ``core_clk`` inside a tile, from its ``clk`` pin (the tile's Liberty,
       midway between its shortest and longest tree paths)
     - 164.9 ps
     - 113.3 ps
     - ``release-1.1``, the top's final stage
   * - ``core_clk`` at the registers that exchange data with ``axi_clk``
       (``u_regs`` and ``u_reset_pipeline``), mean of each register's early
       and late arrival
     - 436.6 ps
     - 289.7 ps
     - ``release-1.1``, the top's final stage
   * - ``axi_clk`` at the spine's AXI registers, the same mean
     - 429.3 ps
     - 284.9 ps
     - ``release-1.1``, the top's final stage
   * - ``axi_clk`` registers less their ``core_clk`` partners
     - -7.3 ps
     - -4.8 ps
     - ``release-1.1``, the top's final stage

The ``own-clock`` rows are timed flat with sign-off's parasitics. The rows of
the top's final stage come from its log (``clock:`` lines, and ``domains:``
lines for the last three) and rest on the flow's own extraction of the routed
top.

The port budgets below count from the mean arrival of the spine's own
registers of each clock, so the cores' registers that drive or capture the
core ports must be clocked in step with the spine's ``core_clk`` registers,
and the AXI fabric's with the spine's ``axi_clk`` registers.

Resets and test mode
--------------------

Both resets are active low and act synchronously, because ASAP7's scan
flip-flops have no asynchronous reset. Each clock must therefore run while
its reset is low. The behaviour at the ports is specified in the interface
document ("Core reset alone", "AXI reset alone" and "Test mode").

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what it resets
     - seen at the ports
   * - ``rst_n``
     - The whole core domain: every tile (queue, ring, filter, masks, active
       bank) and the spine (arbiter, counters, layer end, ``STATUS`` and
       ``ERROR``). The bases keep their values. The pin passes a two-stage
       synchronizer on ``clk``, a stretch to at least four cycles and a
       registered pipeline of equal depth to the spine and to every tile.
     - The core domain is in reset from 5 cycles after ``rst_n`` falls to 7
       cycles after it rises (the figures the testbench checks). Meanwhile
       ``prod_ready`` is low, no ``prod_release``, ``bank_we`` or
       ``seq_swap_done`` is given, and the AXI4-Lite block accepts nothing and
       answers every access it has taken with SLVERR.
   * - ``axi_rst_n``
     - The AXI4-Lite bridge alone, through a two-stage synchronizer on
       ``axi_clk``. The bridge's ready and response valid registers also clear
       while the pin or either synchronizer stage is low.
     - The ready signals, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from
       the first ``axi_clk`` edge that samples ``axi_rst_n`` low until the
       bridge leaves reset, two edges after the first edge that samples it
       high. Owed responses are dropped. A write whose AW and W were both
       taken before that first edge is still carried out, and after the reset
       the ready signals wait until the core side has finished it. The ring
       and the tables are not affected.

Either reset can be given alone at any time. A core reset is a reset of the
NPU's whole core domain, so the cores' producers and the sequencer must be
reset with it. After power-up and after every core reset, software loads the
shadow tables, and the sequencer sends one ``seq_layer_end`` with no traffic
on the bus and waits for ``seq_swap_done`` before the first layer. The
testbench brings the block up with both resets low for four cycles of ``clk``
and releases them together.

``test_mode`` is for scan test only and must be held low in functional
operation. When high, it feeds ``rst_n`` and ``axi_rst_n`` past their
synchronizers, so that the tester controls the resets directly and each takes
effect two cycles of its clock sooner. The AXI ready and response valid
signals are low from the first edge that samples ``axi_rst_n`` low in either
mode.

Port budgets
------------

The budgets are in ``constraints/abus_top.sdc``. Every delay counts from the
mean clock arrival at the spine's registers of that clock (the register
nearest the mean at every corner is the reference pin), not from the clock
port. A maximum input delay of 400 ps therefore gives the core that much time
for its clock-to-output and wire, measured from the edge as the spine's
registers see it. A minimum of 0 ps means that the block meets hold for data
that changes right at that edge.

========================================  ==========  ========  ============  ============
ports                                     clock       mode      input (ps)    output (ps)
========================================  ==========  ========  ============  ============
``core<k>_*``                             core_clk    both      0 to 400      0 to 400
``seq_layer_end``; ``seq_swap_done``,     core_clk    both      0 to 500      0 to 500
``seq_error``
``s_axi_*``                               axi_clk     both      0 to 900      0 to 900
``scan_in[8:0]``, ``scan_out[8:0]``       core_clk    func      0 to 250      0 to 250
``scan_in[8:0]``, ``scan_out[8:0]``       core_clk    shift     0 to 2,000    0 to 2,000
``scan_in[9]``, ``scan_out[9]``           axi_clk     func      0 to 250      0 to 250
``scan_in[9]``, ``scan_out[9]``           axi_clk     shift     0 to 2,000    0 to 2,000
========================================  ==========  ========  ============  ============

The external delays come from the requirement for the functional ports. In
``shift`` the functional ports keep them. The tester drives and samples the
chains with 2 ns on each side at 100 MHz, and in ``func`` the chains carry
nothing, so a quarter period keeps them constrained. Chain 9 holds the
``axi_clk`` registers, so its two ports count from ``axi_clk``.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
4 fF. The reset pins have no clock. Each is held to one period of its own
clock on every path (``set_max_delay -ignore_clock_latency`` of 1,000 ps
from ``rst_n`` and 2,000 ps from ``axi_rst_n``), with no hold check. These
paths end at the synchronizers' first stages, and for ``axi_rst_n`` also at
the AXI block's ready and response valid registers, which it clears.
``scan_en`` and ``test_mode`` are constants in each mode (low in ``func``,
high in ``shift``) and are not timed as signals.

The reference register is found by ``at_mean_arrival``, a procedure of the
installed sign-off (``/opt/signoff/sdc.tcl``) that the committed SDC sources.
Before the clock tree is built it names only the clock.

Scan
----

Every flip-flop is a scan flip-flop (``SDFHx*``) except the four stages of the
two reset synchronizers. Clock gates are ``ICGx2_ASAP7_75t_SL`` with ``SE`` on
``scan_en``, so every gate is open during shift. For shift, ``test_mode`` and
``scan_en`` are high and both clocks run at 100 MHz with their edges together.
Capture is not timed as a mode of its own, since the constraints cover only
``func`` and ``shift``.

The block has 10 chains. Chain i (0 to 7) runs from ``scan_in[i]`` through
chain i of ``u_tile0``, ``u_tile1`` and on to ``u_tile7`` and leaves at
``scan_out[i]``. Chain 8 holds the spine's ``core_clk`` flip-flops and chain 9
its ``axi_clk`` flip-flops. In a tile the chains are stitched again after the
clock tree is built. The flip-flops are taken in the order of a depth-first
walk of the tree, so that neighbours in a chain share a leaf net or a close
branch and the scan hops need few hold cells. In the spine they are ordered
at placement in horizontal bands 2.7 um high, alternately west to east and
east to west. Either order is cut into chains of equal length (within one
flip-flop). ``SDFH`` has only an inverting output, so every flip-flop inverts
and a chain of odd length delivers ``scan_in`` inverted.

=======  ================  ===========================  ===========  ============
chain    clock             flip-flops                   length       at scan_out
=======  ================  ===========================  ===========  ============
0, 4     ``core_clk``      596 in each tile             4,768        as shifted in
1 to 3,  ``core_clk``      597 in each tile             4,776        as shifted in
5 to 7
8        ``core_clk``      spine, core domain           448          as shifted in
9        ``axi_clk``       spine, AXI domain            67           inverted
=======  ================  ===========================  ===========  ============

The tile's 4,774 flip-flops fall into chains of 596 and 597 by the stitching
rule (``flow/common/scan.tcl``). ``own-scan`` shifted every chain on the
routed netlists of ``release-1.1`` and reports 596 and 597 at the tile,
4,768 to 4,776 at the top, 448 on chain 8 and 67 on chain 9. The longest
chain takes 4,776 shift cycles, 47.8 us at 100 MHz. The order of every chain
is written by the flow: ``build/tile/scan_chains.txt`` for the tile's eight
chains (chain, position and instance, one line a flip-flop) and
``build/top/scan_chain_8.txt`` and ``scan_chain_9.txt`` for the spine's.

Power
-----

The block has one supply, VDD and VSS. Its figures are at SS, 0.63 V,
100 C, and drops are given as a share of 0.63 V.

Bumps sit on a 40 um grid centred on the die, 12 columns by 3 rows, and
alternate VDD and VSS like a checkerboard, 18 of each net. Column i is at
x = 29.3 + 40 i um and row j at y = 27.4 + 40 j um, and the bump is VDD where
i + j is even. The landing is 16 um square. The layout ends at M9. It holds no
bump pad or pad via, and straps of both nets pass under every landing, so
each bump must connect only to its own net's M9 straps inside its landing. The
power grid document lists the straps each bump lands on.

=========  ===================================================================
layer      use
=========  ===================================================================
M1 to M6   inside the tiles, signals and the tile's grid (rails on M1 and M2,
           straps on M5 and M6, supply pins on M6); at the top, signals and
           the rails of the top's cells
M7         at the top, signals outside the tiles and power straps everywhere;
           over the tiles, power only
M8, M9     power only, over the whole die, the notches included
=========  ===================================================================

The requirement allows a static drop of 3% per rail at 1.25 times the peak
workload's power, from the bump to every cell of every tile instance. That is
2.4% at the workload's power, shared out as 0.8% inside a tile and 1.6% from
the bumps to the tile pins. The peak workload is the bench's full-rate
broadcast, and power is counted over its window (6,205 to 18,609 ns of the
workload run). In ``release-1.1`` (``runs/release-1.1.rst``) a tile draws
7.72 mW and the whole bus 65.4 mW at SS, 104 mA per rail at 0.63 V. The drop
is 0.418% (VDD) and 0.388% (VSS) inside a tile and 0.651% and 0.539% from the
bumps, and from the bump to the worst tile cell 0.81% and 0.77% at 1.25 times
that power. Release 1.0.1 drew 10.44 mW a tile and 87.6 mW for the bus in the
same window; release 1.1 recovered most of the difference in the clock
network (``runs/clock-power-1.0.1.rst``). The power grid document gives the
drop of each level, the drop per tile instance and the drop maps of each
rail, all at the windowed power.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the final databases
that ``make signoff`` builds. It writes them to ``build/handoff/abus_tile/``
and ``build/handoff/abus_top/`` and lists every file in
``build/handoff/MANIFEST.tsv``. None of them is kept in the repository.

============================================  ===============  ===============
view                                          ``abus_tile``    ``abus_top``
============================================  ===============  ===============
GDS                                           yes              yes
LEF abstract                                  yes              yes
Liberty at SS, TT and FF                      yes              yes
netlist with the physical cells (taps,        yes              yes
fill, decap)
netlist without the physical cells            yes              yes
SPEF (one extraction, for every corner)       yes              yes
SDC for ``func`` and for ``shift``            yes              yes
bump map (``abus_top_bumps.csv``)             \                yes
============================================  ===============  ===============

The netlist of ``abus_top`` instantiates ``abus_tile`` eight times, so timing
or simulating it needs the tile's netlist or its Liberty beside it. The
kit has one set of extraction rules, so one SPEF serves the slow and the
fast corner. ``abus_top_bumps.csv`` is written from ``flow/top/bumps.tcl``,
one row a bump. The hand-off document names every file. No net of the final
netlists shares its name with an instance. The buffers of the ``scan_en``
trees are named apart from their nets where they are made (suffix
``_buffer``), and the ECO and final stages stop on any net named like an
instance (``flow/common/names.tcl``).

Known limitations
-----------------

In ``release-1.1`` both levels pass sign-off and every one of the
project's own checks passes, so ``signoff/pending`` is empty. These items
remain open:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure and record
   * - Flat timing reports drivers without parasitics in every session: the
       23 unread AXI inputs, and in each tile four nets with a single pin,
       which the route stage reports as dangling (``RSZ-0104``). None drives a
       loaded net.
     - 55 drivers (``release-1.1``, ``own-timing-flat``; release 1.0.1 had
       2,797, 2,766 of them the dummy clock loads that release 1.1 no longer
       uses)
   * - With ``test_mode`` high, a write in flight across an AXI reset can be
       lost.
     - interface document, "Test mode"
   * - Current density has not been checked.
     - ``runs/own-checks.rst``
   * - Power and drop leave out glitch power: the workload's activity comes
       from a simulation without cell delays.
     - power grid document, "Caveats"
   * - Scan capture is not constrained as a mode.
     - ``constraints/abus_top.sdc``

The README lists the open items of the flow itself.

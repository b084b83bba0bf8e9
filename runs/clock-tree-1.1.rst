Clock trees judged before routing, for release 1.1
==================================================

``clock-power-1.0.1`` showed where release 1.0.1's clock power goes. We then
tried the changes on the tile's clock-tree database (``6_cts.odb``) and judged
each one there, with the workload's activity, before any of them was routed.

How the databases were judged
-----------------------------

``scripts/own/power_estimate.sh`` (``make power-estimate``) runs sign-off's
power check on the unrouted database. Its gate-level simulation of the
workload gives the activity of every pin over the full-rate window, and the
run then stops at extraction, since nothing is routed. OpenSTA reads that
activity with placement parasitics (clock wires on M5, as the tree step
estimates them) and reports power at SS. On release 1.0.1's routed tile with
its own activity, the estimate gives 10.36 mW against sign-off's 10.44 mW,
and 4.49 mW of clock power against 4.48 mW, so the estimate ranks changes
well. Run on release 1.0.1's routed database, the script fails, as it should,
because that power run does not stop at extraction.

The variants B to H below came from a scratch copy of ``flow/tile/cts.tcl``
that took its settings from the environment, on one placed database of the
RTL with bank gates. Only the chosen settings were committed (``690ccab``).
Clock and hold buffers are the tree step's own counts, arrival is the mean
at the free registers at SS on placement estimates.

Tile
----

=====================================================  ==============  ==========  ======  =====  ========  =======
database                                               estimate (mW)   clock (mW)  clock   hold   cells     arrival
                                                                                   bufs    bufs   (um2)     (ps)
=====================================================  ==============  ==========  ======  =====  ========  =======
release 1.0.1                                          10.32           4.49        1,069   689    3,621     254
V1: bank gates, stock tree                             8.54            2.68        1,021   1,087  3,658     291
B: V1, entry trees removed after the build             not run                     448     1,077  3,414     306
D: entry gates hold one register in the build,         7.43            1.63        372     729    3,355     238
no dummy loads, BUFx16f root
E: D with dummy loads                                  not run                     371     826    3,398     224
F: D with a BUFx12f root                               not run                     374     683    3,346     224
G: D with a BUFx8 root                                 not run                     373     927    3,364     244
H: F with BUFx4 and BUFx8 only                         not run                     374     829    3,359     229
F with the configuration gate (committed, ``v2``)      7.59            1.62        369     588    3,336     220
=====================================================  ==============  ==========  ======  =====  ========  =======

The bank gates alone (V1) took 1.8 mW off the clock, since the 384 entry gates
and the leaves that fed them stop toggling. The tree builder still put two
levels of BUFx16f under every base gate and, to match them, delayed the free
registers to 291 ps, with 1,087 hold buffers in tow. Removing those trees
after the build (B) kept the delay. Holding all but one register off each
entry gate while the tree is built (D) lets the builder see each entry gate as
one leaf: the free registers come at 238 ps, the entry trees never exist, and
the clock network falls to 1.63 mW. Dummy loads (E) add only hold buffers. A
BUFx12f root (F) also makes the delay chains BUFx12f, which brought the free
registers to 224 ps and the hold buffers to 683; a BUFx8 root (G) was slower.

The committed tree (``v2``, with the tables' configuration gate) routed in
22 minutes and gave, in the record run of ``690ccab``, 7.68 mW with a clock
network of 1.61 mW, setup +24.9 ps and hold +8.4 ps, but failed sign-off's
clock slew: the ICGx2 base gates, each driving 12 registers with no buffer,
left 91.6 ps at TT on 424 clock pins, against a limit of 60 ps. On placement
estimates at SS, the base gate sizes give:

===================  =============  =================
base gate            slew at SS     mean base arrival
===================  =============  =================
ICGx2                111.8 ps       243.0 ps
ICGx4                71.3 ps        233.5 ps
ICGx5                65.0 ps        233.1 ps
ICGx6p67DC           56.6 ps        238.2 ps
ICGx8DC              53.4 ps        237.5 ps
===================  =============  =================

With the routed ratio of TT to this estimate (0.82), ICGx5 would give about
53 ps and ICGx6p67DC about 46 ps. The base gates became ICGx6p67DC
(``6b3198a``) for the margin. They never toggle in the window, and their 192
cells leak about 0.08 mW more than ICGx2.

Top
---

On the top's clock-tree database, with the tile views of release 1.0.1 and the
activity of the new top's own simulation, the top's cells (port loads left
out) give:

==============================================  ===========  ==========  ===============
database                                        cells (mW)   clock (mW)  worst clock pin
                                                                          slew at SS
==============================================  ===========  ==========  ===============
release 1.0.1                                   2.50         1.66        71.4 ps
counters gated, BUFx16f root, no dummy loads    2.44         1.72        80.2 ps
counters gated, BUFx12f root, no dummy loads    2.25         1.53        81.7 ps
same, with far registers of a leaf split off    2.25         1.53        40.7 ps
==============================================  ===========  ==========  ===============

The acknowledgment counters' gate took 0.11 mW off the top's registers. With
their 120 registers off the free tree, the builder left six arbiter registers
on one leaf about 90 um across. Sink clustering settings (6 within 20 um, 10
within 40 um, two clustering levels) gave the same tree, so the clock-tree
stage now splits such a leaf instead: registers over 65 ps and more than
25 um from the leaf's driver get a BUFx8 of their own. The top keeps its
per-gate delay chains, 98 BUFx12f in place of 67 BUFx16f for about the same
power, since the spine's registers must wait for the tiles' insertion delay.

Not done
--------

- The entry gates stay SLVT, although they never toggle in the window. An
  LVT gate would leak less but would drift from the tree between SS and FF.
- The top's delay chains ahead of each configuration bus gate could be one
  shared chain; that was not tried.

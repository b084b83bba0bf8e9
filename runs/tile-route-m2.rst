Tile routing: detailed routing stalled on M2
============================================

The first ``flow/tile/route.tcl`` ran global route with the platform's flat
capacity adjustment of 0.25 on every layer, placed fill and decap cells, and
then ran the detailed router at 5 threads. Global route was clean, but the
load sat on the lower layers::

   M2              140289         74192           52.89%             0 /  0 /  0
   M5              157148         19185           12.21%             0 /  0 /  0
   M6              100573         23055           22.92%             0 /  0 /  0
   Total           775379        285294           36.79%             0 /  0 /  0

The router's first pass took 22.6 minutes and left 9,241 markers, 5,410 of
them on M2, most of them end-of-line keep-outs::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Recheck             15   1323      0    905      0    289      0     27      0      2
   Short                0    854     38    271      8    171     14     29      1     14
   eolKeepOut           0   2547      0    382      0    310      0     42      0      4

The second pass was still at 40% after 14 minutes, so the run was stopped.

Cause
-----

M2 is where the router reaches every cell pin, and global route had put long
wires there too while M5 and M6 stayed nearly empty. The hold buffers make
it worse near the ports. Every input gets two or three of them next to its
pin (``tile-cts-hold``), and a map of 5 um bins after the tree showed 90 to
96% cell density along the producer pins, with up to 116 hold buffers in one
bin there and up to 106 in one bin at the ring inputs.

A sparse strip along those edges in global placement (a partial blockage at
35%, removed before legalisation) was tried on a scratch build. The strip
stayed empty and the hold buffers landed in the rows behind it at 84 to 86%,
so it was dropped.

Fix
---

Global route now takes more capacity off the lower layers
(``M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15``), so long wires move to M5 and M6,
and fill and decap cells go in after detailed routing, since they only have
M1 shapes and signals route from M2 up. The fill list also carries every Vt
flavour, because ``filler_placement`` matches the implant of each gap's
neighbours (``DPL-0050 No fillers found for RVTN`` with LVT fill alone).

=================================  ===========  ===========
figure                             flat 0.25    per layer
=================================  ===========  ===========
M2 demand (global route)           74,192       43,728
M5 demand (global route)           19,185       42,209
M6 demand (global route)           23,055       42,664
overflow                           0            0
markers after the first pass       9,241        6,940
first pass                         22.6 min     18.0 min
second pass                        stopped      32.3 min, 931 markers
markers at the end                 n/a          0
route stage                        n/a          110 min
=================================  ===========  ===========

Not done
--------

The router still spends about 100 minutes, nearly all of it in the first
three passes around the dense input edges. Fewer hold buffers would help
most, for example by stitching the chains after the tree so that fewer scan
hops cross clock branches; that was not tried.

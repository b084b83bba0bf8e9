Tile: where the route stage's time goes, and the checker's markers
==================================================================

Two open items were looked at again from logs and databases that already
existed; no flow file was changed and no stage was rerun.

Detailed routing by pass
------------------------

Elapsed time and markers of the router's passes at 5 threads, read from the
``DRT-0199`` and ``DRT-0267`` lines of three tile route logs. The first two
are clean builds of the same content before the chains were restitched after
the tree (3,630 hold buffers); the third is the route stage that
``make-signoff-3`` took over (e9e2617, 1,151 hold cells).

===========  ==========================  ==========================
pass         before restitching          e9e2617
             (markers after, minutes)    (markers after, minutes)
===========  ==========================  ==========================
0            6,880, 20.1 and 18.7        7,058, 21.0
1            1,021, 33.2 and 39.7        1,242, 35.6
2            642, 24.1 and 24.8          786, 28.9
3            162, 10.9 and 10.3          177, 15.4
4            149, 0.9 and 1.4            148, 4.0
5 and later  to 0, 1.4 minutes in all        to 0, 1.3 minutes in all
===========  ==========================  ==========================

- The two builds of the same content end every pass with the same number of
  markers, so the route is repeatable at a fixed thread count; only the
  times differ with the load on the machine.
- Passes 0 to 3 take 101 of the 106 minutes that the passes report. In
  each of them the ``Completing N%`` lines come at an even rate, so the time is spread over
  the whole die and no single region holds it up.
- The markers left after pass 5 all lie within 0.35 um of the tile's west
  edge, on M4 and V3, between y = 1.3 and 37 um: the ring input pins
  (``route_drc.rpt-5.rpt`` to ``-15.rpt``). The passes that mend them take
  about a minute in all, so they do not set the stage's time.
- Restitching added 13 minutes to passes 0 to 3 (88 to 101). The restitched
  chain hops are the one change between the two columns besides the hold
  cells, so they remain the suspect for that part. The 88 minutes before it
  are the cost of this tile's wiring as it stands: 168 mm of wire and 244,818
  vias on 6,803 um2.

Checker markers in a stored routed database
-------------------------------------------

``drt::check_drc`` on a routed database read back from disk, in an
``openroad`` session at 2 threads, before and after ``remove_fillers``:

===============================================  =======  ==============
database                                         markers  without fill
===============================================  =======  ==============
top ``7_route.odb`` of make-signoff-3            68       68
tile ``7_route.odb`` of e9e2617's content        320      320
===============================================  =======  ==============

- Fill is not the cause: removing 34,896 fill cells at the top left every
  marker in place.
- At the tile 287 of the 320 markers, and at the top 60 of 68, name a single
  net: the net's own shapes against each other. 218 of the tile's are
  end-of-line keep-out (``Lef58EolKeepOut``), 145 are on M2 and 120 on M3,
  and they are spread over the whole tile.
- The route stage's last pass ended at 0 markers before fill and
  ``write_db``. The markers are therefore either shapes that the database
  does not keep as the router held them, or rules that the standalone
  checker applies and the router's own check does not. Which one was not
  found; it would take a routing session that runs ``check_drc`` both before
  and after writing its database.
- Sign-off's DRC passes both levels' GDS, so the markers matter only to an
  ECO that starts the router on such a database.

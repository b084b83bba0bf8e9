Hand-off views
==============

Chip integration receives the bus as two hardened levels: ``abus_tile``,
placed eight times, and ``abus_top``, which places the tiles around the spine
and carries the bumps. ``make handoff`` writes the views of both levels from
the final databases into ``build/handoff/abus_tile/`` and
``build/handoff/abus_top/``, reads each view back once, and then writes
``build/handoff/MANIFEST.tsv``. The views are built, never committed. The
scripts are ``flow/handoff.mk`` and ``scripts/handoff/``.

The sources are ``6_final.odb``, ``.gds``, ``.v`` and ``.spef`` of each
level, taken from ``HANDOFF_TILE_BUILD`` and ``HANDOFF_TOP_BUILD``
(``build/tile`` and ``build/top`` by default). Logs go to
``build/handoff/logs/``, with the elapsed time of every session in
``times.txt``.

Files
-----

Each level's folder holds the files below, named after the level
(``abus_tile.lef``, ``abus_top_SS.lib`` and so on).

====================  ==========================================================================
file                  content
====================  ==========================================================================
``.gds``              the flow's GDS; the top's already contains the tile's cell and its cells
``.lef``              abstract: pins, supply pins, obstructions (below)
``_SS.lib`` ...       timing model at SS, TT and FF, one corner per session
``.v``                final netlist without fill, tap and decap cells (the flow's ``6_final.v``)
``_physical.v``       final netlist with fill, tap and decap cells and the supply connections
``.spef``             extracted parasitics, valid at SS, TT and FF
``_func.sdc``         constraints of the functional mode, resolved
``_shift.sdc``        constraints of the scan shift mode, resolved
``_bumps.csv``        top only: the bump map
====================  ==========================================================================

LEF
---

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, so
every layer that the level uses is one obstruction over the whole outline.
For the tile this covers the notch (29.16 x 19.98 um at the north-east
corner) on M1 to M6. The top leaves its eight notch keep-outs open on M1 to
M7, where the cores' banks are placed and routed (placement table of the
integration notes). On those layers its obstruction is the outline less the
keep-outs, written as rectangles. The keep-outs are the boxes that the
floorplan obstructs on each of M1 to M7, and M8 and M9 stay obstructed over
the whole outline. The tool gives a supply pin wherever a rail or strap
touches the outline, which is no place to connect, so the supply pins are
written again:

- ``abus_tile``: VDD and VSS are the tile's own pins on its M6 straps, one
  port per net.
- ``abus_top``: each bump is one port of its net. A bump's 16 um landing
  spans M9 straps of both nets, so the port is the part of its own net's M9
  straps inside the landing, as for the feed points in
  ``flow/top/pdn.tcl``.

Apart from the supply pins, the tile's abstract is written the same way as
``build/tile/views/abus_tile.lef``, with which the top was built.

Liberty
-------

The models are written by ``write_timing_model`` from the routed database
with its SPEF and the functional constraints, with only the one corner's
libraries loaded. ``write_timing_model`` adds a port's driving cell to every
arc, the clock's included, so the views are written without one. The tile's
constraints leave ``set_driving_cell`` out when ``abstract_view`` is set.
The top's set it unconditionally, so ``scripts/handoff/liberty.tcl`` skips
that command while it reads them, and the flow and sign-off still read the
constraints unchanged. The top's models time the tiles by the tile's
hand-off models of the same corner. The tile's models are written the same
way as those in ``build/tile/views/``.

VDD and VSS appear in the models as plain input pins without arcs, because
``write_timing_model`` writes every block pin that way.

Constraints
-----------

Each mode's constraints are read as sign-off reads them (the tile's
``constraints/abus_tile_MODE.sdc``, the top's ``constraints/abus_top.sdc``
with ``SIGNOFF_MODE`` set) on the final database with its parasitics, and
are written out with ``write_sdc``. The written file needs neither the
sign-off helper nor the environment. Times are in ps and loads in fF.
``write_sdc`` drops the comments, so the reason for each exception stays in
``constraints/``.

The port budgets count from the register nearest the clock tree's mean
arrival (``-reference_pin``). Sign-off picks that register at each corner in
its own session. The hand-off loads SS, TT and FF together, so one register
serves all three corners and may differ from the one that sign-off used at a
given corner. The session log names the register.

Parasitics
----------

The kit has one set of extraction rules, and sign-off reads the same SPEF at
SS, TT and FF. The hand-off therefore holds one SPEF per level, the one the
flow's final stage extracted.

Bump map
--------

``abus_top_bumps.csv`` is generated from ``flow/top/bumps.tcl``, the list
that the grid stage also reads. It has a header line and one row per bump.

==============  ==============================================
column          content
==============  ==============================================
``net``         VDD or VSS
``x_um``        x of the landing's centre, um
``y_um``        y of the landing's centre, um
``landing_um``  side of the square landing, um
``layer``       layer that the bump lands on (M9)
==============  ==============================================

Read-back
---------

Every view is read back once, and ``make handoff`` stops at the first one
that fails. OpenROAD links the netlist with physical cells and reads the
shift constraints on it. It links the final netlist against the kit and, for
the top, against the tile's hand-off LEF and SS model, then reads the SPEF
and the functional constraints. Every driver of a loaded net must have
parasitics. A driver whose net has no load (the clock tree's dummy loads,
unread inputs) has no wire to extract and is counted apart. The constraints
must read without a warning. The LEF must hold the level as a block, with
the netlist's ports as its signal pins and its supply pins only on the
supply layer. The tile's obstructions must cover the notch on every routing
layer. No obstruction of the top on M1 to M7 may reach into one of its eight
keep-outs, and the rest of the outline must be covered on each of those
layers. Each bump of the map must have exactly one supply port inside its
landing. Each Liberty file must hold the cell with the netlist's ports.
``make handoff-readback-closed`` gives the read-back the top's LEF with M1
to M7 obstructed over the whole outline, and expects it to fail.

KLayout opens both GDS files and compares every cell of the tile's hierarchy
in the top's GDS with the tile's GDS. A cell whose shapes all stand twice
fails the read-back. ``make gds-readback-doubled`` merges a top as
``def2stream.py`` does, with the standard cells and common vias from both the
kit's GDS and the tile's, and expects the read-back to fail on it.

Manifest
--------

``MANIFEST.tsv`` is tab-separated, with a header line and one row for every
file under ``abus_tile/`` and ``abus_top/``, sorted by path. Logs and work
files are not listed. It is written only after every view has been read
back, and it is deleted as soon as any view is rebuilt.

============  ===================================================================
column        content
============  ===================================================================
``path``      path under ``build/handoff/``
``bytes``     size
``sha256``    SHA-256 of the content
``commit``    ``git rev-parse HEAD`` of the checkout that ran ``make handoff``
``dirty``     ``yes`` when ``git status --porcelain`` listed any change, else ``no``
============  ===================================================================

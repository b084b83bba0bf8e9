Tile: hold repair on the routed database, stopped
=================================================

A stage between routing and the final stage read ``build/tile/7_route.odb``
(0 router violations, setup +5.7 ps and hold +0.2 ps on its own extraction),
extracted it, and repaired hold again with the 6 ps margin that placement and
the clock stage use::

   [INFO RSZ-0046] Found 187 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |   0.165 |   0.000 | u_tables.gen_bank[0].gen_entry[34].base_q[9]$_DFF_P_/SI
   final |       0 |     187 |            0 |    +0.4% |   6.004 |   0.000 | u_tables.gen_bank[0].gen_entry[59].base_q[9]$_DFF_P_/SI
   Hold: 782 nets routed again

It then destroyed the wires of the 782 nets whose pins had been added or
moved by legalisation and ran the detailed router. Ten minutes in, its first
pass stood at::

   Completing 40% with 275761 violations.

against 6,940 after the whole first pass of the original route, so the run
was stopped. The same log has over 1,000 ``STA-1652`` lines on the scan-enable
tree (``pin scan_en_tree0_145:239 not found``): each buffer of that tree and
the net it drives have one name, so the SPEF reader took the net's nodes for
the buffer's pins, and the 187 endpoints were found without those nets'
parasitics.

What was done
-------------

- The stage was taken out of the flow; ``flow/tile/final.tcl`` reads
  ``7_route.odb`` again.
- The final stage gives every net that shares its name with an instance the
  suffix ``_net`` before the SPEF and netlist are written. Its log has no
  ``STA-1652`` line.
- A full sign-off run of the routed tile without the stage (``tile-full``, at
  the same database) passed every timing item, with worst hold
  +0.165 ps at FF in both modes (``u_tables...gen_entry[35].base_q[9]`` to
  ``gen_entry[34].base_q[9]/SI``, a scan hop) and worst setup +10.9 ps at SS.

Open
----

Hold inside the tile has no margin for flat timing, which can read a block's
hold a few picoseconds worse than the block alone. An ECO round that keeps
the placed cells locked, as sign-off's closing notes describe, was not tried.

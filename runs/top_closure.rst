Closure of the top by class
===========================

The rebuilt top (run P7, files of ddadfe6) failed its whole sign-off run on
IR drop and clock slew, with setup, hold and slew left open. This record
takes each class in turn: what the reports showed, the cause, the fix, and
the figures before and after. The tile was rebuilt first at its 58%
outline, since the top's outline follows from it.

Static IR drop
--------------

Sign-off's voltage reports of run P7 (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) were read node by node and drawn as maps
(``scripts/layout_map.py``, red at 2.5% of 0.7 V, purple above):
`VDD <fbf_top_ir_vdd_p7.png>`_, `VSS <fbf_top_ir_vss_p7.png>`_.
The drop is not spread over the die. Every node above 1.5% lies on one
of three cell rows:

.. list-table::
   :header-rows: 1

   * - rail
     - row (y, um)
     - nodes over 7.5 mV
     - worst drop
   * - VDD
     - 423.630 (north of tile row 3)
     - 2,365
     - 80.9 mV (11.55%)
   * - VSS
     - 118.800 (south of tile row 1)
     - 2,535
     - 61.4 mV (8.78%)
   * - VSS
     - 109.080 (north of tile row 0)
     - 334
     - 14.0 mV (2.0%)

Everywhere else the worst node is 10.8 mV (1.5%, at a tile's supply
terminal) and most cell rails sit under 6 mV. The database of run P7 shows
the cause: these three M2 rails have no via to M3 over 102.6, 102.6 and
43.2 um, so their rows draw current along the 18 nm M1 and M2 rails from
the ring. The grid's halo around each tile (``define_pdn_grid -macro
-halo``) equalled the placement halo of 1.08 um, so the M5 straps ended
exactly where the first row beside a tile begins, and pdngen dropped the
via stacks of the rail on that edge.

Fix: the grid's halo is half the placement halo, so the straps reach
0.54 um past the last rail, and the floorplan stage now stops unless every
M2 rail segment has a via stack at least every 11 um (two M5 strap pitches,
``flow/lib/rail_vias.tcl``). On the floorplan of run P7 that check reports
exactly the three rails above and fails; with the new halo it passes on
all 7,245 rail segments of the same netlist.

Routed ECO
----------

The routed ECO's first try (run P7) reported 2,343,379 violations after
one detailed-routing pass. It extracted parasitics in the session that
then routed again, and extraction rewrites the routed wires. A probe
(``flow/probe/eco_extraction.tcl``) took the routed database of run P7
through the ECO's incremental route with no netlist change at all, once
without extraction and once with it, 3 threads each:

.. list-table::
   :header-rows: 1

   * - probe
     - first detailed-routing pass at 10%
     - at 20%
   * - no extraction
     - 0 violations
     - 0 violations
   * - extraction in the same session
     - 425,121 violations
     - (stopped)

Extraction alone damages every routed net, so the cause is established.
The ECO now reads a SPEF written by a session of its own
(``flow/lib/route_extract.tcl``, make target ``route.spef``), and the
database it routes again is never extracted.

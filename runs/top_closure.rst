Closure of the top by class
===========================

The rebuilt top (run P7, files of ddadfe6) failed its whole sign-off run on
IR drop and clock slew, with setup, hold and slew left open. This record
takes each class in turn: what the reports showed, the cause, the fix, and
the figures before and after. The tile was rebuilt first at its 58%
outline, since the top's outline follows from it.

Tile at its 58% outline
-----------------------

The routed tile of the first full pass left its north-east quarter empty
(`routed tile <fbf_tile_route.png>`_). The tile's first half runs from the
west sample pins to the north exchange pins and its second half from the
south exchange pins to the east drain pins, which sit on the lower 40% of
the east edge. No pin draws logic into the north-east quarter, and at 52.8%
of a 90.72 um core the placer packed the cells towards their pins at its
target density of 62% and left the rest empty. The outline was too large,
not the pins misplaced.

The growth allowance is now the one measured on that tile (4,342 um2 of
cells and taps against 3,915.3 um2 after scan, 1.11), and the die side is
rounded to the nearest 2.16 um step instead of up: an 88.56 um die and an
86.4 um core.

The first build at this outline (run P8a, synthesis of commit 07d4157's
flow, 8 threads) signed off every check but two: utilization 58.2%,
setup +23.0 ps at SS, hold +6.3 ps at FF, IR drop 0.23%, 11.80 mW. It
failed ``record`` (the recorded outline is the old one, which a recorded
run will replace) and ``rtl``: 84 registers "differ" from the RTL and 106
of the netlist's have no partner, all in arrays (``u_power.level_im``,
``u_rotator.ac`` and others). ``equiv`` passed in the same run, and the
first pass's netlist, from the same synthesis, passed ``rtl`` again when
checked alone, so the netlist does what the RTL does. Its register names do
not: the memory passes had merged the eight 8-bit words of each array that
is written whole into two 32-bit words, so ``level_im[1][0]`` in the
netlist is lane 4, bit 0, and the check paired it with the RTL's lane 1,
bit 0. Synthesis now maps arrays to registers before the memory passes,
one word to each element, and every register of the tile carries its RTL
name (26,628 cells and 3,643.0 um2, against 26,494 and 3,631.6). The tile
was built again from synthesis (run P8).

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

The ECO then ran on the routed top of run P8a (8 threads). On the SPEF
of its own extraction it found 168 slew violations and 1,134 hold
endpoints (worst -35.7 ps at FF), buffered four scan outputs, inserted 65
slew buffers, resized 71 cells and inserted 2,281 hold buffers (hold to
+10.0 ps, no setup violation), and routed 4,393 nets again. Detailed
routing went from 23,199 violations in its first pass to 29 in its
thirteenth and 1 in its fourteenth, and then held that one (an M2 spacing
against the edge of tile 6) for the remaining 38 passes. The stage then
stopped in check_placement: 9 resized cells overlapped their neighbours,
because every cell had been locked before repair and a resized cell kept
its lock at its new size.

Three changes followed, all in ``flow/lib/route_eco.tcl``: a resized cell
is unlocked before legalization; detailed routing stops after 24 passes,
and what it leaves has its nets' wires destroyed and routed again from a
new global route, up to twice; and the stage fails if any routing
violation remains.

Congestion
----------

Global route of run P7 left 416 gcells of overflow, 376 on M6, and
detailed routing was started on them. The map of its congestion report
(`P7 overflow <fbf_top_congestion_p7.png>`_) puts every overflowing gcell on
a tile edge beside a vertical channel, most of them in the middle tile
rows. The report names the nets there: of 762, 451 are nets between repair
buffers, 208 run from a buffer to an exchange source or destination
register, 72 are the exchange's middle-stage nets and 21 its tile outputs.
These are the exchange's long source-to-middle and middle-to-destination
nets. Their buffers can stand only in the channels, so each net leaves M6
and M7 at the tile edge to reach its buffer and climbs back, and each
overflowing gcell was short of exactly one track (capacity 3, usage 4).

M6 and M7 carry no cell pins, yet the flow kept 10% of their tracks in
reserve. With no reserve on them, the first global route of run P8a and all
three of run P8 (one first pass, two after the clock rounds) ended with no
overflow on any layer, in 1 min 42 s to 3 min 2 s a pass against 7 to
10 min before. Detailed routing of run P8 then took eight passes from
14,825 violations to 0.

.. list-table::
   :header-rows: 1

   * - run
     - M6 and M7 reserve
     - overflowing gcells after the last global route
     - detailed routing
   * - P7
     - 10%
     - 416 (376 on M6)
     - started on overflow
   * - P8a
     - 0
     - 0
     - 14,897 to 0 violations in eight passes
   * - P8
     - 0
     - 0
     - 14,825 to 0 violations in eight passes

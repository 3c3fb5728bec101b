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

Run P8's sign-off (files of c39e5c1, 241.4 mW) reads 1.50% on VDD
(10.5 mV, at the supply terminal of tile 15) and 1.56% on VSS (10.9 mV,
tile 12), against 2.5%: `VDD <fbf_top_ir_vdd.png>`_,
`VSS <fbf_top_ir_vss.png>`_. The worst standard-cell nodes are 9.8 mV on
VDD (``place7885``, beside the vertical channel at x = 105 um) and 8.4 mV
on VSS (``clock_v0_r2_chain0``). The grid's derivation in the plan (Power
grid of the top) expected about 1.3% at the worst channel cell and 0.5%
over a tile; sign-off lumps each tile's 17 mA at one terminal, which reads
1.5%. Summed with the tile's own 0.16% and 0.145%, ``make targets`` gives
1.66% on VDD and 1.70% on VSS against 3%.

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

Setup on the burst markers
--------------------------

Run P7 missed setup by 150.3 ps at SS from ``g_row_copy[1].eob_reg`` to
``g_tile[4].u_tile/sample_eob``. Read on run P7's global-route database,
the net had one buffer at x = 109 um and one inverter at x = 214 um, in the
middle of the row, which drove all four tiles' pins (x = 15 to 330 um) over
85.6 fF of wire: 1,117 ps of slew at the first tile. The same shape held
for every marker and active-shift net of a row: placement put the repair
cells at the centre of the loads and the legalizer in the nearest channel.

The floorplan stage now chains each net whose loads are the same input of
a row's four tiles (``sample_valid``, ``sample_sob``, ``sample_eob``,
``beam_shift``) through fixed buffers, one in the channel or ring just
outside each tile's pin, from the nearest to the farthest: 24 nets, 96
buffers. Run P8's sign-off meets setup at every corner; its worst core_clk
path at SS is a port path (``in_eob`` to ``g_row_copy[3].eob_reg``,
+66.3 ps), and the flat timing of both levels meets func SS at +21.7 ps,
inside a tile.

Clock
-----

Run P7 had one clock pin at 78.4 ps of slew at TT
(``u_reset_sync.u_core_sync.q_reg``), 100 um from its leaf buffer: the
tree builder had put it in a cluster of the far end of its segment. After
the tree, a sink more than 40 um from its leaf buffer now moves to the
nearest leaf buffer of its segment, or of any segment (32 sinks in run P8).
Run P8's sign-off passes clock slew at every corner.

The spread over both levels is budgeted in the plan (Floorplan and
budgets): 40 ps over a tile's own flip-flops, 10 ps between tile pins,
segment means within 15 ps of the tile flip-flops' middle and 40 ps within
a segment. Run P8's tile spans 32.9 ps (its sign-off skew). The balance on
global-route parasitics ran two rounds, and each whole global route that
follows a round moves the segment means again: after the first round of run
P8 they lay from -29.3 to +26.6 ps, after the second from -22.8 to +17.9 ps.
The ECO's second global and detailed route moved them once more. Flat
timing of both levels gives 110.8 ps at SS (miss) and 88.6 ps at FF, against
124.9 and 108.7 ps in run P7; the largest arrival at a tile flip-flop is
517.3 ps at SS (limit 595). The port registers now miss their own spread by
1.6 ps (51.6 ps at SS against 50). The segment means do not hold because
they are set on one global route and timed on another; the next step is to
balance on the routed top's extracted parasitics in the ECO, before its
repairs.

Hold and slew
-------------

Run P7's hold misses (-36.3 ps at FF on 493 endpoints) ran from the
vertical-channel segments to the horizontal ones, whose arrivals at FF lay
up to 104 ps apart (``middle[1620]`` at 271.1 ps, ``destination[1620]`` at
375.3 ps). With the ECO on, run P8 repaired hold and slew on its routed
parasitics, but routing every net again afterwards moved the clock and the
wires: its sign-off leaves hold -9.8 ps at FF on 22 endpoints and -0.14 ps
at TT on 1, and 130 pins over the slew limit at SS (worst 522 ps), 8 at TT
and 1 at FF.

Second routed ECO round
-----------------------

Run P8's open items all follow from its ECO: it repaired on the parasitics
of the first detailed route and then, since routing only the changed nets
had stopped on DRT-1231, routed every net again. A second round now
follows it (``flow/lib/route_eco2.tcl`` and ``route_eco2_route.tcl``, run
P9 on run P8's ECO database). It reads the parasitics of the first round's
routes, extracted in a session of their own (make target ``eco.spef``), at
SS, TT and FF, and routes again only what it changes.

On those parasitics the round read exactly the figures of P8's sign-off:
hold -9.8 ps at FF (``u_exchange.middle[1689]``), 130 pins over the slew
limit at SS, 8 at TT and 1 at FF, and the port registers from -51.6 to
+26.2 ps of core_clk's mean arrival at SS (432.4 ps). The port registers'
arrival is taken as the SDC's port budgets take it: each register's latency
midway between its early and late arrival, by the sign-off SDC helper that
the constraints source. The late arrival alone put the earliest register
at -25.9 ps, which is why the first try found nothing to do.

- Port register spread: every port register over 38 ps early hangs on one
  segment, ``clock_v0_r0``, whose 256 registers are input registers
  (``u_input_stage.port_data``). Its sixteen leaf buffers (BUFx16f, SLVT)
  became BUFx8 LVT, which moved each leaf's registers about 10 ps later
  on its own; but the smaller leaves load their two parent buffers less, so
  the segment as a whole gained only about 6 ps. The parents (BUFx16f,
  SLVT) then became BUFx10 LVT. The estimate after both: -37.1 to +25.8 ps
  around a mean of 432.8 ps.
- Slew: ``repair_design`` with a 10% margin found 219 violations and
  inserted 218 buffers and resized 21 cells; 6 pins at SS stayed over on
  the estimate, each on a net whose driver still carried its whole
  extracted wire.
- Hold at SS, TT and FF with the 10 ps margin: 478 endpoints, 595 hold
  buffers, worst +10.0 ps on the estimate; no setup violation.
- Legalization moves only new and resized cells, each keeping one site free
  on either side. 1,642 nets changed.

The detailed route of the changed nets alone stopped in its third pass on
``u_exchange.destination[1520]_reg/SE`` without an access point (DRT-1231),
the same class of stop as in run P8. The database before routing showed no
new cell within 0.5 um of that flip-flop; its scan input net was new (a
hold buffer), and its scan-enable net kept its wires. The stage now also
removes the wires of every signal net on a cell beside a new or resized
cell (993 nets) and on a cell of a net without wires (7,093 more), clock
nets aside, so that each such cell's pins are routed together. A DRT-1231
stop that still comes removes the named pin's net's wires and routes
again: in a trial on the database that had stopped, the retry read
``net6319`` from the router's log line and started routing again; that
trial was stopped once the route below had finished, so a second attempt
has not been seen to its end.

With these wires removed (run P9, 7 threads), detailed routing went from
23,460 violations in its first pass to 0 in nine passes (28 min 41 s), with no
DRT-1231. The repair stage (``eco2_place.odb``), run again from run P8's
ECO database in one session, wrote a database with the same checksum as the
two sessions that made it for run P9.

Sign-off of run P9 (files of commit 1d541e4) closed hold at every corner
and the port register spread, and failed on slew and setup from one cause::

    fail slew/func/SS: 74 pins over; worst _26374_/A 1.054 ns (at most 0.32), _18929_/B 1.031 ns (at most 0.32)
    fail setup/func/SS: -0.32434 ns (at least 0), u_input_stage.port_data[731]_reg/QN to g_tile[7].u_tile/sample_data[51]; 1 of 22188 endpoints miss

``_26374_`` (an inverter that the repair had resized, in the vertical
channel at x = 210 um) lies 100 um from its driver, a BUFx3 in the channel
at x = 110 um, across a tile. Its net's guides in run P8 ran 101 um on M6
over the tile; after the round's incremental global route they ran
159 um on M2 and 186 um on M3, down the channels and around the tile, and
the detailed router followed them. The global router routes only the nets
without wires and does not count the wires that stay, so it sees the
channels' lower layers empty.

One more attempt (run P10, not kept) gave the nets without wires a whole
global route with 0.75 on M2 to M5 for that route alone. On the database
before routing this put 71% of the guides of the 1,858 nets over 40 um on
M6 and M7 (38% with the global-route stage's 0.25) and the net above
104 um on M6 again. Detailed routing then stopped on DRT-1231 in its third
pass (``u_exchange.source[2046]_reg/SI``); the retry removed that net's
wires and started again, and went from 23,880 violations to 529 in five
passes, where it stayed through pass 24 and through both rounds of
rerouting the 298 nets involved. Of the 529, 239 are V6 cut spacing and
58 shorts; the reports name one net for most of the cut-spacing markers,
and what they meet was not established. The flow keeps run P9's round,
whose layout is complete, and the second round's global route stays open.

Third routed ECO round
----------------------

The cause given above for run P9's misses was wrong in one part. A whole
global route on run P8's ECO database (every net keeps its wires) routed no
net, and its resource table showed the wires that stay taken off the
capacity: M2 1,519,438 tracks against 1,915,061 in the global-route stage,
M6 1,950,899 against 2,465,956, M7 3,784,245 against 4,295,664. The global
router does count the wires that stay, as blockages, so the channels' M2 and
M3 were not seen empty; it chose them for the rerouted net with that count.

What makes these nets slow is the estimate that repairs them. The rounds'
repairs see a changed net without extracted parasitics, and
``repair_design`` judges the length of a net by the platform's mean wire
(0.032 kohm and 0.173 fF per um), while the nets that a round routes again
run down the vertical channels on M2 and M3 and around congestion there.

A third round (``ECO_ROUND=3``, make targets ``eco2.spef``,
``eco3_place.odb`` and ``eco3.odb``; run P11 on run P9's second-round
database) reads the second round's extracted routes at SS, TT and FF and
repairs them like the second, with two changes:

- the wires of the nets it changes are estimated at M2's resistance and
  capacitance (``set_wire_rc -signal -layer M2``), the worst layer that
  they can take;
- hold is repaired with 18 ps of uncertainty at the sixteen tiles' clock
  pins, against the constraints' 8 ps, in that session only. Flat timing on
  run P9 read hold at FF 2.7 ps short into tile 9 where the top's sign-off,
  through the tile's Liberty view, read +5.0 ps. The view folds the tile's
  clock and data paths from its pins into its constraints without the
  sign-off's 5% timing derate, which flat timing applies to them (about
  155 ps of clock and 45 ps of hold buffers at FF inside the tile, so about
  10 ps).

On run P9's extraction the round found 89 slew violations (10% margin) and
inserted 63 buffers and resized 12 cells, then 173 hold buffers for 140
endpoints (worst +10.0 ps on the estimate), and no setup violation.
477 nets changed and 2,369 beside them lost their wires. Detailed routing
(10 threads) went from 8,519 violations to 0 in eight passes, in 25 min,
with no DRT-1231. The repair stage gave the same database (same checksum)
from the ``make`` extraction of ``eco2.odb`` and from run P9's own
extraction of its final database.

Sign-off of run P11 (``P11-S``: files of commit cb8bc5d, except that it
read the pending rows of e8e8ad3, ``--record``, 10 cores, 65 min beside
other runs) ended ``SIGNOFF FAIL fbf_top (not signed off): 28 passed;
failed: slack; open: electrical``. Slack failed only on the pending row
``fbf_top:slack``, under which nothing failed any more::

    setup/func/SS pass 0.073449 ns (at least 0), in_eob to u_input_stage.g_row_copy[3].eob_reg/D
    hold/func/FF pass 0.008873 ns (at least 0), u_exchange.middle[2075]_reg/QN to u_exchange.destination[2075]_reg/D
    slew/func/SS fail 14 pins over; worst _18929_/B 0.9627 ns (at most 0.32), _15256_/B 0.9623 ns (at most 0.32)

Hold is +17.2 ps at TT and +30.1 ps at SS, the port registers lie within
36.8 ps of core_clk's mean at SS, clock slew is 33.6 ps, IR drop 1.50% on
VDD and 1.56% on VSS, and DRC and LVS pass. The 14 pins (12 at TT, 10 at
FF) are on 12 nets, each driven by one of the round's own ``repair_design``
buffers (``wire25921`` to ``wire25974``) that it put halfway along a net of
170 um or more: each half runs 77 to 111 um from its driver to its loads
down a vertical channel (x = 105 to 114 um or 205 to 215 um). The worst,
``net25961``, goes 85 um from ``wire25974`` (BUFx3) at y = 167 um to two
gates at y = 251 um; its guides hold 113 um of M2, 147 um of M3 and
188 um of M7, and its extracted net has 10.4 kohm and 72.7 fF. By the
estimate at M2 such a half passes, so ``repair_design`` inserts no more;
the round's own report after its repairs gave the same 14 pins within
5 ps, since these nets' parasitics there were still the extracted ones.

Fourth routed ECO round
-----------------------

A fourth round (``ECO_ROUND=4``, make targets ``eco3.spef``,
``eco4_place.odb`` and ``eco4.odb``) reads the third round's extracted
routes, keeps its settings and, after ``repair_design``, splits long nets
into segments of at most 40 um by a chain of BUFx4f (LVT) on the straight
line between driver and loads (``split_slow_long_nets`` in
``flow/lib/eco_procs.tcl``). If a wire's delay goes with its length
squared, a 40 um segment has a quarter of the slew of an 85 um half.

Run P12 (on run P11's database) split the nets left over the slew limit in
the report at SS with the driver more than 50 um from the loads: the 12 nets
above, 77 to 111 um each, with 22 buffers. ``repair_design`` had found 31
violations with its margin and inserted 4 buffers; hold took 17 buffers for
16 endpoints, and setup had no violation. 75 nets changed and 712 beside
them lost their wires; detailed routing (10 threads, beside a sign-off
run) went from 3,547 violations to 0 in eight passes. Its sign-off
(``P12-S``, files of commit c55b0c7, ``--record``, 12 cores) passed slack
at every corner and mode and left one pin over the slew limit::

    fail slew/func/SS: 1 pins over; worst _26884_/Y 0.334 ns (at most 0.32)

``_26884_`` is an INVx1 at (209.8, 169.8) um driving ``sample_data[469]``
107 um on M6 to a pin of tile 7, beside ``_26856_``, whose net
(``sample_data[473]``) the round split. On run P11's extraction its output
had 276 ps; routed again beside the new buffers, 334 ps, 21% more. A net
that the round routes again can so come out slower than its extraction,
and a split that takes only the nets over the limit leaves the others
exposed.

Run P13 (the same round on run P11's database, the split rule changed)
split every net that a cell drives from more than 50 um away from its
loads and that has a pin over 260 ps after ``repair_design`` (the slew at
each of the net's pins, worst over the three corners): 260 ps is the limit
over 1.21, so that a long net left whole would stay within the limit after
such a change. The rule took 219 nets with 487 buffers; 745 nets changed
and 5,107 beside them lost their wires, and detailed routing (12 threads)
went from 29,282 violations to 0 in nine passes, in 24 min. Its sign-off
(``P13-S``, files of commit caf9453, stopped after the timing checks)
failed::

    fail setup/func/SS: -0.61162 ns (at least 0), u_input_stage.port_data[379]_reg/QN to g_tile[11].u_tile/sample_data[27]; 51 of 22188 endpoints miss, by 8.812 ns in all
    fail slew/func/SS: 219 pins over; worst eco4_split_37527311/A 1.164 ns (at most 0.32), eco4_split_24327179/A 1.026 ns (at most 0.32)
    fail capacitance/func/SS: 8 pins over; worst _26343_/Y 58.06 fF (at most 46.08), _26403_/Y 52.79 fF (at most 46.08)

The chains ran back and forth. ``insert_buffer -net`` puts the new buffer
after the net's driver and leaves the loads on the net, so the split, which
inserted from the loads back to the driver, reversed each chain: on the
worst path ``place9662`` at x = 111.5 um drives a split buffer at 205.4 um,
which drives one at 113.6 um, which drives ``_26726_`` at 210.1 um, so a
net of 102 um became segments of 94, 92 and 97 um. Run P12's two-buffer
chains were reversed the same way, with segments of two thirds of the net
instead of one third. The flow keeps run P12.

Run P14 inserted the chains from the driver to the loads, with P13's rule
(code not committed; the same 219 nets and 487 buffers, 745 changed nets
and 5,107 beside them). Detailed routing (6 threads) went from 20,737
violations to 0 in nine passes. It was not signed off; an own timing
session at SS on its final extraction with the flow's constraints read
core_clk setup +89.9 ps and 19 pins over the slew limit, the worst 760 ps
at the input of a split buffer, so it is no better than run P12 and was
not kept. Its slow split nets were not read. A split point on a straight
line that crosses a tile falls on the tile, where no cell can stand, which
would move the buffer into a channel; whether that happened was not
checked, and a split along the channels was not tried.

Fifth routed ECO round
----------------------

Run P12 left two misses: one pin over the slew limit in sign-off and the
core_clk spread over both levels in flat timing, 102.3 ps at SS against
100. Read on P12's databases (the fourth round's extraction, the flow's
constraints, a session of the top alone):

- ``_26884_`` is an INVx1 (LVT) driving 107 um of ``sample_data[469]`` to
  a pin of tile 7, at 334 ps on P12's extraction. Its net was routed again
  beside the fourth round's buffers; no cell was added on it.
- The earliest register over both levels is the top's
  ``u_exchange.destination[651]_reg`` at 412.2 ps at SS, 3.4 ps before the
  next (``u_input_stage.port_data[88]_reg`` at 415.5 ps), in the top's own
  timing and in the flat timing alike. The tree builder hung it on
  ``clknet_2_1__leaf_clock_h1w_root``, a net of the tree's second level
  whose other ten loads are leaf buffers (driver output at 408.0 ps). 186
  of the top's registers sit on such nets; this is the only one below
  415 ps. The latest flip-flop is tile 9's ``u_coarse.sample_q[53]`` at
  514.5 ps, and tile 12's comes at 512.5 ps, so 100 ps of skew reach down
  to 414.5 ps.

A fifth round (``ECO_ROUND=5``, make targets ``eco4.spef``,
``eco5_place.odb``, ``eco5.odb``) reads the fourth round's extracted
routes and makes only two kinds of change, since P12 met setup and hold at
every corner in sign-off. ``upsize_slow_drivers`` gives each driver of a
pin over the slew limit at SS the cell of the same function and threshold
voltage with the smallest drive of at least three times its own.
``move_early_registers`` moves each register of core_clk (the tiles
aside) whose arrival at SS lies below 415 ps to the nearest leaf net of
core_clk within 20 um whose driver's output comes at 415 ps or later. The
round's first version ran ``repair_design`` and hold repair as the earlier
rounds do; with their margins they changed 114 nets (4 buffers, 52 hold
buffers) and put 343 more up for routing again, so they were left out.
The first version of ``move_early_registers`` also took the tiles' clock
pins for registers and moved all sixteen; it now leaves hardened blocks
aside. Neither version was routed.

Run P15 (on run P12's database)::

    eco5: driver _26884_ of _26884_/Y 333.988 resized from INVx1_ASAP7_75t_L to INVx3_ASAP7_75t_L
    eco5: u_exchange.destination[651]_reg/CLK at 412.2 ps moved from clknet_2_1__leaf_clock_h1w_root to clknet_leaf_0_clock_h1w_root (driver's output at 438.2 ps, 7.9 um away; worst hold at FF through the register before the move 31.9 ps)
    nets to route again: 4 changed, 44 on cells beside new or resized ones

Detailed routing (12 threads) went from 85 violations to 0 in four passes,
in about 25 min. The flow's own timing on the round's extraction (three
corners, the flow's constraints) read no pin over the slew or capacitance
limits at SS, TT or FF, core_clk setup +105.9 ps at SS, hold +8.1 ps at
FF, ``destination[651]`` at 443.6 ps with hold +16.5 ps at FF. Flat timing
on P15's final netlist and extraction with the tile of P8 (func, 2 threads
a corner)::

    FLAT TIMING PASS spread core_clk SS: 99.0 ps over 71255 flip-flops of both levels (at most 100), from u_input_stage.port_data[88]_reg/CLK at 415.5 ps to g_tile[9].u_tile/u_coarse.sample_q[53]_reg/CLK at 514.5 ps
    FLAT TIMING PASS setup func SS: worst slack 21.7 ps (at least 0)
    FLAT TIMING PASS hold func FF: worst slack 1.5 ps (at least 0)

The skew now passes by 1.0 ps, against the port registers, whose arrivals
the second round balanced for the port budgets. The top's views from P15
differ from P12's by at most 0.031 in any Liberty figure (ps, fF; the
area by 0.031 um2) and not at all in the LEF.

Verdicts
--------

The first sign-off run of run P8's layout (files of c39e5c1, ``--record``)
ended ``SIGNOFF FAIL fbf_top: 26 passed; failed: ir; open: slack, clocks,
electrical``, where ir failed only on its pending row, which the drop no
longer needed. With ``tb/pending`` brought up to date, the same layout
(files of 31855e2, ``--record``, 10 cores) ended ``SIGNOFF OPEN fbf_top
(not signed off): 27 passed; open: slack, clocks, electrical``, with the
same figures.

Run P9's whole sign-off run (files of 4d4c945, ``--record``, 10 cores)
ended ``SIGNOFF OPEN fbf_top (not signed off): 28 passed; open: slack,
electrical``. Hold is met at every corner (+5.0 ps at FF, +17.5 ps at TT),
the port registers lie within 37.3 ps of core_clk's mean at SS (389.5 ps
against 426.8 ps), and IR drop (1.50% VDD, 1.56% VSS), clock slew
(34.6 ps), DRC (370 windows) and LVS pass. An earlier sign-off run of the
same layout was stopped during DRC, after its slack and electrical lines
had given the same misses.

Run P11's sign-off (files of cb8bc5d, ``--record``) ended ``SIGNOFF FAIL
fbf_top (not signed off): 28 passed; failed: slack; open: electrical``,
where slack failed only on a pending row that no longer failed. Run P12's
whole sign-off run (files of c55b0c7, ``--record``, 12 cores, 38 min) ended
``SIGNOFF OPEN fbf_top (not signed off): 29 passed; open: electrical``.
Setup is met at every corner (+75.6 ps at SS, on ``in_eob`` to a row's
``eob_reg``), hold too (+8.1 ps at FF, +18.3 ps at TT, +31.3 ps at SS), the
port registers lie within 38.5 ps of core_clk's mean at SS, and clock slew
(33.6 ps), IR drop (1.50% VDD, 1.56% VSS), DRC and LVS pass. The one pin
over the slew limit (``_26884_/Y``, 334 ps at SS) is in ``tb/pending``.

Run P15's whole sign-off run (``P15-S``, files of 00ec403, ``--record``, 3
cores beside a clean-checkout build, about 2 h 15 min, most of it DRC) ended::

    figures: bench_beams_per_cycle=128 bench_latency_cycles=19 bench_cycles=6376 synth_cells=23254 die_area_um2=1.7664e+05 core_area_um2=1.7476e+05 cell_area_um2=6095.1 wire_length_um=1.3031e+06 power_mw=241.45 period_ns=1 setup_slack_ns=0.076111 hold_slack_ns=0.008108 timed_endpoints=44521 exceptions=20 excepted_endpoints=108 max_delays_ns=1
    SIGNOFF PASS fbf_top: 30 passed; not applicable: frozen, antenna, faults, record

Setup +76.1 ps at SS (+220.0 at TT, +299.5 at FF), hold +8.1 ps at FF
(+17.0 at TT, +29.3 at SS), no pin over the slew, capacitance or fanout
limits (electrical 19 of 19), port registers of core_clk within 38.4 ps of
the mean at SS (limit 50), clock slew 33.6 ps at TT (limit 60), IR drop
1.50% VDD and 1.56% VSS (limit 2.5%), DRC (370 windows) and LVS pass, and
``tb/pending`` is empty.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - run P7 (sign-off of ddadfe6's files)
     - run P8 (sign-off of c39e5c1's files)
     - run P9 (sign-off of 4d4c945's files)
     - run P12 (sign-off of c55b0c7's files)
     - run P15 (sign-off of 00ec403's files)
   * - static IR drop
     - 11.55% VDD, 8.78% VSS (fail)
     - 1.50% VDD, 1.56% VSS (pass)
     - 1.50% VDD, 1.56% VSS (pass)
     - 1.50% VDD, 1.56% VSS (pass)
     - 1.50% VDD, 1.56% VSS (pass)
   * - global-route overflow
     - 416 gcells
     - 0
     - 0 (first route; the round's own route is incremental)
     - 0 (the same; the third and fourth rounds' routes are incremental)
     - 0 (the same; the fifth round's route is incremental)
   * - setup at SS
     - -150.3 ps on 3 endpoints
     - +66.3 ps (pass)
     - -324.3 ps on 1 endpoint (open)
     - +75.6 ps (pass)
     - +76.1 ps (pass)
   * - hold at FF
     - -36.3 ps on 493 endpoints
     - -9.8 ps on 22 endpoints (open)
     - +5.0 ps (pass; +17.5 ps at TT)
     - +8.1 ps (pass; +18.3 ps at TT)
     - +8.1 ps (pass; +17.0 ps at TT)
   * - slew at SS
     - 282 pins over
     - 130 pins over (open)
     - 74 pins over, worst 1.054 ns (open)
     - 1 pin over, 0.334 ns (open)
     - 0 pins over (pass)
   * - clock pin slew
     - 78.4 ps at TT (fail)
     - 31.8 ps (pass)
     - 34.6 ps (pass)
     - 33.6 ps (pass)
     - 33.6 ps (pass)
   * - port register spread, SS
     - pass
     - 51.6 ps against 50 (open)
     - 37.3 ps (pass)
     - 38.5 ps (pass)
     - 38.4 ps (pass)
   * - core_clk spread over both levels (flat timing)
     - 124.9 ps SS, 108.7 ps FF
     - 110.8 ps SS (miss), 88.6 ps FF
     - 99.8 ps SS, 85.4 ps FF (pass)
     - 102.3 ps SS (miss), 87.8 ps FF
     - 99.0 ps SS (pass), 87.8 ps FF
   * - die
     - 437.568 um square
     - 420.288 um square (176,642 um2, goal at most 182,300)
     - the same
     - the same
     - the same
   * - DRC, LVS
     - pass (388 windows)
     - pass (370 windows)
     - pass (370 windows)
     - pass
     - pass (370 windows)

Run P8's three open classes came from one step: the ECO repaired hold and
slew on the routed top's parasitics and then routed every net again. The
second round closed hold and the port register spread. The third and
fourth rounds closed setup and all but one slew pin, and the margin at the
tiles' clock pins closed the hold miss that flat timing found inside tile
9. The fifth round gave the last slow net a stronger driver and moved the
one register that the tree builder had hung on a second-level net, which
closed the slew limit and the core_clk spread over both levels (99.0 ps
at SS, 1.0 ps inside the limit). Run P15 is signed off (P15-S). A split
that inserts its chain from the driver to the loads and takes every long
net over 260 ps (run P14) left 19 pins over and was not kept; the fourth
round's chains stay reversed, as recorded above.

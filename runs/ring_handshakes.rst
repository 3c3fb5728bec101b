Ring handshakes and the top's new layout
========================================

The configuration ring's handshakes changed in commit 2a7dde9: the core
takes only a setting request that it has seen low after its release, the
core reset no longer stops the status transfer, and the core drops its
status request while the ring side is in reset. The ring sits in the top
only, so the tile's layout stands and the top needs a new layout. This
record covers the function runs of the change, the tile's sign-off at this
commit and runs P19 to P27, the layouts of the changed top so far. Only
P23 reached a final database, and its sign-off failed, so the top that is
signed off and handed off in ``views/`` is still release 1.0's P15, built
from the ring of before the change.

Function
--------

The testbench gained steps in two of its twelve runs, added by commit
2a7dde9. On the RTL before the change they fail::

    BENCH FAIL test=reset_core ... in_sob at E0+5 took shift 0 while the ring holds 6, written inside the core reset
    (the same at E0+9, 17, 33, 50, 70, 95 and 120)
    capture 26 cfg_clk cycles after a core reset cleared the counts still reads images 1 discards 6
    BENCH FAIL test=reset_cfg ... read captured 4 cfg_clk edges after a cfg reset: images 10 discards 6, the core holds images 10 discards 10
    (the same at edges 5 to 9)

The fault 2 line came from a copy of the bench with a higher limit of
printed errors, since fault 1's word mismatches fill the usual twelve lines
first. The run fails in either copy.

On the changed RTL, ``signoff run signoff/fbf_top.toml --only
lock,design,bench,coverage,mutants`` passed every group: twelve runs in
16.3 s of simulation, 100% of lines and branches, mutants 30 of 30 and 18
of 20 in control logic. The two control survivors are the listed ones
(the ring side's ``dirty`` flag never cleared, and the tile's
``burst_shift`` loaded in more cycles). Measured on the changed RTL:

* every swept ``in_sob`` after a write inside a core reset was ignored and
  counted, and the burst after ``loaded`` rose took the new shift;
* ``loaded`` first read 1 in a ring capture 8.7 ``cfg_clk`` cycles after
  the core release (captures every 2 cycles, and the capture at 6.7 cycles
  read 0), which includes the two to three cycles of its synchronizer;
* reads captured 26, 50, 74 and 98 cycles after the counts were cleared
  read 0, and only the capture 2 cycles after read the old word;
* after a cfg reset of 68 cycles, captures at edges 3 to 6 read 0 and from
  edge 7 on the current counts.

``reset_core`` used to require 10 images of checked words. The changed core
ignores the ``in_sob`` at offsets 2 to 4 after a release that its run
sends, as the specification allows, so that part of the run now makes
about 8.8 images, and the run requires 16 with the new steps' eight.

Known weaknesses of the new steps: fault 1 uses one reset length (680
``core_clk`` cycles), one write position and one clock phase; on the
changed RTL every swept ``in_sob`` is ignored, so the branch in which such
a burst takes the new shift is not exercised; the strict window of fault 2
holds two reads; and the read at edge 3 after a cfg reset reads 0 whatever
the RTL does.

Tile
----

The tile was built again from a clean folder at 4 threads, on the files
of commit 1cab490. Of the later commits only e4f94fb touches a tile input,
the shared global-route script, with an option that only the top sets. Its
hand-off LEF and SS and FF Liberty files equal the committed views byte for
byte, and ``signoff run signoff/fbf_tile.toml`` gave ``SIGNOFF PASS
fbf_tile: 29 passed``, with setup +21.7 ps at SS and hold +4.9 ps at FF as
recorded.

Top, run P19
------------

P19 is the planned top flow (``make top TOP_FLOW=1.1``, 12 threads) from
synthesis, on the changed RTL. Synthesis, scan, floorplan, global placement,
placement and tree ran on the files of commit 841b6d3, the rest on those of
e4f94fb, which lets the incremental route after the repair accept
congestion. Its global placement is new: runs P16 to P18 had reused
release 1.0's.

.. list-table::
   :header-rows: 1

   * - stage
     - P19
     - P18
   * - global route, first pass
     - 27.8 min, 20 congestion iterations, 328 units of overflow (317 on M6)
     - 3.6 min, no overflow
   * - pins over the slew limit before the repair
     - 168, worst 774.2 ps
     - 19
   * - repair on the global route
     - 465 buffers on 311 nets, then 24 pins over the limit (worst 550.2 ps)
     - 110 buffers on 72 nets, then none
   * - detailed route
     - 40 min, 16,585 violations after the first pass, 0 after the seventh
     - 24 min
   * - first routed round
     - stopped in hold repair (RSZ-0060)
     - 634 hold buffers, routed clean

The first attempt at the global route stopped at its incremental pass with
GRT-0116, after the same first pass and repair. The second started again
from the tree's database. Its placement log was overwritten by a placement
rerun that was stopped at once; ``place.odb`` is the one of the first
attempt.

The first routed round read the tile clock pin pairs from 287.4 to
449.2 ps at SS (P18: 272.9 to 321.8), with rows 2 and 3 the latest, and the
tile flip-flops from 593.2 to 655.6 ps (P18: 459.9 to 530.3)::

    clock centring: tile pin pairs 287.4 to 449.2 ps
      clock_row0_pair0   288.4 ps, +8 buffers
      clock_row2_pair0   449.2 ps, +0 buffers
    clock centring: tile flip-flops 593.2 to 655.6 ps (middle 624.4)
      v0_r0      273 flip-flops 372.8 to 399.9 ps, +11 buffers
      v2_r2      413 flip-flops 600.4 to 609.8 ps, +1 buffers

Hold repair then found 2,021 endpoints below the margin (worst -61.6 ps),
inserted 1,141 buffers and stopped at the buffer limit, so the round
ended with an error and no routed database.

Cause
-----

The global route detoured the hand-built clock trunk nets round the
congested centre. Routed lengths of ``core_clk`` nets against their pins'
half perimeter, from ``report_wire_length`` on P19's ``route.odb``:

.. list-table::
   :header-rows: 1

   * - net
     - span of pins
     - global route
     - detailed route
   * - ``clock_rows23_out`` (centre to rows 2 and 3)
     - 102.5 um
     - 256.5 um
     - 221.7 um
   * - ``clock_v1_r2_hop2``
     - 76.4 um
     - 236.6 um
     - 178.7 um
   * - ``clock_centre_out``
     - 201.6 um
     - 261.1 um
     - 256.6 um

``clock_rows23_out`` runs from its driver ``clock_rows23`` at (210.5,
260.3) um to ``clock_row2`` at (210.2, 209.5) um, inside the crossing of
the two central channels, and to ``clock_row3`` at (210.2, 311.3) um.
Towards ``clock_row2`` its guide steps west to x = 192 um in short M5 and
M6 pieces between y = 208 and 217 um, and towards ``clock_row3`` it runs
north to y = 322 um before it turns back. The 830 clock nets
carry 3,480 um more wire than their spans. In P18 the
tree balanced on placement estimates left the pairs 49 ps apart, and the
centring closed that. Here the trunk to rows 2 and 3 alone is over 100 um
longer than planned, which puts 160 ps between the pairs and more than
200 ps between the top's segments, beyond what one round of centring and
hold repair can take.

The congestion itself comes from P19's global placement: the congestion
report lists gcells at x 103 to 115 um and y 203.5 to 204 um, where the
channel between tile columns 0 and 1 meets the central horizontal channel,
and the repair on the global route added 465 buffers in such channels. P18,
on release 1.0's global placement, had none. The placement piles cells up
where the 12 um channels cross. On P19's tree database the standard cells
cover 35% of the central crossing (426 cells, 33 of them clock buffers),
36% and 30% of the crossings left and right of it on the central
horizontal channel, and 9% to 12% of that channel between the crossings.

.. list-table::
   :header-rows: 1

   * - window (x, y in um)
     - cells
     - cell area
   * - central crossing (203 to 217, 203 to 217)
     - 426
     - 35%
   * - crossing left of it (101 to 115, 203 to 217)
     - 438
     - 36%
   * - crossing right of it (305 to 319, 203 to 217)
     - 341
     - 30%
   * - central horizontal channel, 130 to 190
     - 487
     - 12%
   * - central horizontal channel, 230 to 290
     - 431
     - 9%
   * - central vertical channel, y 120 to 190
     - 1,590
     - 24%
   * - central vertical channel, y 230 to 290
     - 1,879
     - 28%

Trial P20
---------

P20 kept the nine channel crossings between four tiles free of cells during
global placement only, with placement blockages that are removed right
after it (``runs/p20_crossing_blockages.patch``, for ``patch -p1`` on
commit 6d2ff4a), from P19's floorplan. After placement and the tree the
crossings held more cells than in P19, since the placement's repair and
legalization fill them again:

.. list-table::
   :header-rows: 1

   * - window
     - P19
     - P20
   * - central crossing
     - 35%
     - 40%
   * - crossing left of it
     - 36%
     - 45%
   * - crossing right of it
     - 30%
     - 35%
   * - central horizontal channel, x 130 to 190 and 230 to 290
     - 12%, 9%
     - 13%, 13%

Its global route went into congestion iterations again (7 after ten
minutes) and was stopped there. A blockage of the crossings has to last
through placement and leave room for the trunk buffers that stand there.

Top, runs P21 and P22
---------------------

P21 is release 1.0's top flow (``make top``, ``TOP_FLOW=1.0``, 10 threads,
files of commit 4a2ee96) from synthesis on the changed RTL, in a folder of
its own. Its synthesis, scan, floorplan and global placement databases equal
P19's byte for byte (same MD5 sums), so the global placement that piles
cells at the channel crossings is that of the changed netlist in both flows.
Release 1.0's flow differs from the planned one after it: no long-net rule
at placement, no repair on the global route, and two rounds that balance
the tree on the global route, each followed by a whole global route.

.. list-table::
   :header-rows: 1

   * - stage (P21)
     - result
     - wall clock
   * - synthesis to the tree
     - 38,793 cells, 5,672.0 um2, setup +17.2 ps and hold +7.9 ps on placement estimates
     - 6 min
   * - global route, first pass
     - 492 units of overflow (481 on M6)
     - 23.0 min
   * - balance round 1 and global route
     - 324 units of overflow
     - 17.9 min
   * - balance round 2 and global route
     - 261 units of overflow; segment means -61.8 to +43.0 ps of the tile flip-flops (479.5 ps); 765 pins over a limit
     - 17.2 min
   * - detailed route (10 threads)
     - 0 violations
     - 22.0 min

In the top rebuilt from the frozen RTL, whose layout led to release 1.0,
the segment means after one such round lay from -11.4 to +28.1 ps (run
record *Top rebuild from the frozen RTL*). Each whole global route
moves the detoured trunk again, so the balance on the global route does not
converge here.

**P22**, release 1.0's five routed rounds on P21's routes (same folder),
stopped in the second. Round 1 routed the whole top globally again (20
congestion passes), repaired 368 slew violations (210 buffers, 113 cells
resized) and 1,693 hold endpoints with 4,369 buffers. Round 2, on round 1's
extraction, found 1,690 hold endpoints again (worst -43.8 ps, total
-11,877.9 ps) and stopped at the buffer limit (RSZ-0060 after 1,188
buffers). Release 1.0's rounds do not move the clock on routed parasitics,
so every reroute leaves hold where the trunk put it.

**P21, planned rounds.** The planned flow's two routed rounds, which centre
the clock on the routed extraction, were then run on copies of P21's routed
database (commit ac93a66 makes them main's default after release 1.0's
routes, ``TOP_ECO=plan``). The first round's centring read the tile pin
pairs from 293.5 to 362.2 ps and the tile flip-flops from 507.3 to 567.3 ps
at SS, added 1 to 4 delay buffers to each segment and 0 to 3 to each pair,
and predicted a spread of 60.0 ps::

    clock centring: tile pin pairs 293.5 to 362.2 ps
    clock centring: tile flip-flops 507.3 to 567.3 ps (middle 537.3)
    clock centring: expected spread 60.0 ps

Three attempts at the round:

* 6 threads, hold repair at most 2% of the instances: 1,079 hold endpoints
  (worst -19.0 ps, total -1,114.0 ps), stopped at the limit after 1,100
  buffers with -157.5 ps left.
* 6 threads, at most 5%: 1,533 hold buffers met the 10 ps margin, no setup
  violation, 579 slew violations repaired (468 buffers, 141 cells resized).
  The incremental route of the 3,906 changed nets had run 62 minutes in
  its congestion passes, without the option that accepts congestion, when
  it was stopped.
* 12 threads, at most 5%, and the incremental route accepting congestion
  after five passes: the same repairs in 12 minutes, the incremental route
  in 7, and 3,906 changed nets and 13,953 nets on the cells beside them
  routed again. The detailed route went from 41,886 violations after its
  first pass to 1, and two further attempts that routed that net
  (``_06292_``, an M2 spacing against the west edge of tile 10 at x = 216.1 um,
  y = 232.8 um, in the central vertical channel) alone again left it, so
  the stage stopped with its error. Two further runs of that stage, whose
  second attempt also routed again the 1,034 signal nets whose pins'
  bounding box met a 5 um window round the violation (commit ce39a29), and
  then also held an obstruction over the violation's box grown by 0.1 um on
  M2 (not committed), ended with the same violation at the same box, so
  the change was reverted (commit 8b29413). Its cause is not found.

The incremental global route, given ``-congestion_report_file``, wrote its
report into the working folder under a name of one or two control
characters (``\004``, ``\004\020``) instead of the name given, with and
without ``-allow_congestion``; commit ce39a29 took such a file in by
mistake, and 8b29413 removes it.

The port registers lay from -39.2 to +40.7 ps of their mean before the
round and from -19.9 to +14.9 ps after its repairs, on the routed
extraction with the changed nets unextracted.

Top, run P23
------------

P23 is P21's routes (release 1.0's flow through the detailed route, 10
threads) followed by the planned flow's two routed rounds at 12 threads,
with two changes found on the way.

* **The router's report against the tiles.** The failed database of the
  first round, now written as ``eco1_violations.odb``, showed that net
  ``_06292_`` has no wire within 360 nm of the reported box, that no net has
  an M2 shape near it, and obstructions over the box on M1 to M3 left the same
  report. Commit 7e30025 sends a violation whose nets have no wire within
  100 nm of its box to ``route_eco1_drc_no_shape.rpt`` instead of routing it
  again, and still fails the stage on any other. P23's first round ended
  with three such reports, each a spacing against a tile edge (boxes
  13 nm from tiles 6, 8 and 10 on M2, M3 and M5); the second round ended
  with none.
* **The trunk nets.** The first run of the second round found 1,359 hold
  endpoints (worst -221.4 ps) and stopped at the buffer limit (RSZ-0060
  after 2,833 buffers). The first round's centring had put its delay
  buffers in front of each chain, so each row trunk (``clock_rowN_out``,
  100 um to each far pair) changed pins and was routed again. The
  incremental global route took ``clock_row2_out`` round the congestion
  (guides from y = 206 to 314 um for a trunk at y = 210 um) and the detailed
  route followed, 509 um of wire for 200 um before, with 273.8 ps of wire
  delay and 821.8 ps of slew at FF in front of tile 9's pair. Commit
  d941f9c puts each new delay buffer behind the chain's own delay buffers,
  so the trunks keep their pins and their wires.

.. list-table::
   :header-rows: 1

   * - P23 stage (12 threads)
     - result
     - wall clock
   * - round 1 repairs
     - centring: pairs 293.5 to 362.2 ps, a pair buffer 16.4 ps, tile flip-flops 511.4 to 566.7 ps, expected spread 56.5 ps; 579 slew violations (468 buffers, 141 cells resized); 496 hold endpoints, worst -18.8 ps, met with 740 buffers
     - 22 min
   * - round 1 detailed route
     - 2,577 changed nets and 12,471 beside them; 39,620 violations after the first pass, 3 without a shape after 24 passes and one attempt
     - 34 min
   * - round 2 repairs
     - port registers -13.9 to +17.2 ps of their mean (505.5 ps at SS); 274 slew and 8 capacitance violations (81 buffers, 19 resized); 406 hold endpoints, worst -15.0 ps, met with 587 buffers
     - 2 min
   * - round 2 detailed route
     - 1,358 changed nets and 4,874 beside them; 19,408 violations after the first pass, 0 after 7
     - 16 min
   * - final, GDS, views
     - 
     - 3 min

``fbf_top_route_p23.png`` is P23's final database, drawn by ``make
runs/fbf_top_route.png`` and renamed.

**P23-S**, ``signoff run signoff/fbf_top.toml --record`` on P23 (12 jobs),
did not sign the top off::

    FAIL  electrical   7 of 19 items passed
            fail slew/func/SS: 231 pins over; worst _16834_/A2 1.117 ns (at most 0.32)
            fail capacitance/func/SS: 8 pins over; worst u_exchange.middle[820]_reg/QN 56.85 fF (at most 46.08)
    FAIL  slack        28 of 30 items passed
            fail setup/func/SS: -0.28545 ns (at least 0), u_input_stage.port_data[251]_reg/QN to g_tile[7].u_tile/sample_data[27]; 2 of 22190 endpoints miss
            fail setup/func/TT: -0.082944 ns (at least 0), ...; 1 of 22190 endpoints miss
    PASS  drc          3 of 3 items passed
            note: the deck ran on 370 of the die's 1849 windows; --seed draws others
    SIGNOFF FAIL fbf_top (not signed off): 28 passed; failed: slack, electrical

Hold passed in every mode and corner (+2.4 ps at the worst), as did LVS,
IR drop, power, the clocks and the gate simulation (latency 19). The
slew and capacitance violators lie on 162 nets
(``scripts/violator_routes.py``, excerpt in ``p23_violator_routes.txt``).
78 of them are routed longer than twice their cells' span plus 40 um, 58 of
those only since the rounds: ``_06321_`` has cells 18.3 um apart and was
routed 15.6 um in P21 and 310.5 um in P23. The incremental global route
of the rounds took changed nets round the congested gcells, and
``repair_design``, which reads a net as its Steiner estimate, left them
(207 pins over the slew limit at SS after round 2's repairs). The other 84
nets are long nets of the placement's buffers, 150 to 270 um of wire,
which release 1.0's fourth and fifth rounds split and resized and the
planned rounds do not. The failing setup path ends in two such nets, 61 fF
each, with 0.96 ns of slew at the tile pin.

The deck ran on 370 of the die's 1,849 windows. Whether those windows
cover the three boxes that the router reported without a shape was not
established (each window's GDS spans the whole die), so sign-off's DRC
pass is no evidence about them.

Top, run P24
------------

P24 adds the third routed stage of commit 6e966aa (``route_eco_fix.tcl``)
to P23's second round, on the extraction of that round, at 12 threads:

* 93 nets routed longer than twice their cells' span plus 40 um were made
  again under their own names, so that the incremental global route routes
  them anew. A trial on P23's database showed why: destroying such a net's
  wire, or disconnecting and connecting one of its pins, left its detoured
  guides in place (``_06321_``: guides over 32.5 x 108.3 um for cells 17.3 um
  apart), because the router keeps a changed net's guides while they cover
  its pins. Made again, ``_06321_`` took guides over 7.4 x 10.8 um.
* ``split_slow_long_nets`` split 77 nets over the slew limit with 153
  buffers (two a net but one), ``repair_design`` inserted 8 buffers in 69 nets, and hold
  repair met 93 endpoints (worst -12.6 ps) with 107 buffers. The stage's own
  estimate left 12 pins over the slew limit at SS (worst 338.3 ps against
  320), from 239 before.
* The global route ran without congestion passes (454 changed nets, 1,998
  beside them, 20 minutes with the repairs). The detailed route went from
  23,594 violations to 1,022 in two passes and then stopped on DRT-1231 (no
  access point for ``u_exchange.middle[1748]_reg/SE``); the stage routed that
  net again and started the detailed route again, as it is written to do.
* The second detailed route went from 24,055 violations to 430 in 13
  passes and stayed at 430 through the other 11, and through the two
  attempts that routed again the 219 and then 195 nets of the violations
  left. The stage failed after 76 minutes and wrote ``eco3_violations.odb``::

      150 violation type: Short
      124 violation type: Metal Spacing
       71 violation type: Lef58CutSpacingTable
       65 violation type: Lef58EolKeepOut
       18 violation type: Lef58SpacingEndOfLine
        2 violation type: Cut Short
      route eco: 267 routing violations left

  147 of the 430 boxes lie in one 50 um square, x = 100 to 150 um and
  y = 200 to 250 um, round the channel crossing at the corner of tiles 4,
  5, 8 and 9. Without congestion passes the global route sent the changed
  nets straight through the crossing, which the detailed route could not
  clear. The other 163 were judged to have no shape of their nets nearby.
  One of those, a ``Cut Short`` on V2 at (103.617, 216.117) um between
  ``_14112_`` and ``net29828``, was read in the database: ``net29828``'s M3
  wire runs through the box, but neither net has a V2 cut there
  (``_14112_``'s nearest wire is 144 nm away). The report also kept the
  same 430 boxes after both attempts had routed their nets again, so the
  router's last report appears to carry markers that no longer match the
  database. That weakens the judgement of commit 7e30025 as much as it
  explains it, and it is listed under Open.

P24 has no final database, so it was not signed off. The stage now runs
only with ``TOP_FIX=1``, and main's default top flow ends with the two
rounds, as in P23.

Top, runs P25 to P29
--------------------

The runs below start from P24's placement and repairs (``eco3_place.odb``:
P23, then the third stage's 93 nets made again, 153 split buffers, 8 repair
buffers and 107 hold buffers). They ran at the threads given, on the files
of the commit that adds ``flow/lib/route_again_global.tcl``. Their timing
and electrical figures are the flow's own, from ``scripts/stage_timing.tcl``
(``make stage-timing STAGE=...``) on the stage's extraction at SS, TT and FF
or, with ``PARASITICS=global``, on its global route at SS; none of these
runs was signed off.

**P25, the whole design routed again** (``TOP_FIX=1``, stages ``eco4_place``
and ``eco4``, 12 threads). The wires of 41,624 signal nets were destroyed and
the 950 clock nets kept theirs, so that the centring stays as measured. The
global route with the first route's 20 congestion passes took 19 min 20 s
and ended with 125 units of overflow (70 of them on M6) and 1,488,718 um of
wire. The detailed route went from 17,328 violations to 1,364, 668, 21, 7,
6, 6 and 0 in eight passes (20 min 37 s, 541,336 vias). On its extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - setup worst
     - hold worst
     - pins over slew or capacitance
   * - SS
     - -396.7 ps
     - +24.2 ps
     - 241 (240 slew, 1 capacitance)
   * - TT
     - -182.4 ps
     - +10.1 ps
     - 100
   * - FF
     - -45.0 ps
     - -0.2 ps
     - 67

The worst setup path runs from ``u_input_stage.port_data[209]_reg`` to tile
6's ``sample_data[17]`` through eight buffers, each driving 37 to 45 fF.
The 240 slew pins lie on 186 nets of 70 to 180 um span, routed 100 to 400
um; 22 of them are routed over twice their span plus 40 um, 18 of those
not so in P23. The global route's own estimate of the same stage
(``PARASITICS=global`` on ``eco4_place``) read -416.4 ps and 210 pins, close
to the extraction, so the global route is a fair place to judge these
trials.

**The global router counts the routed wires.** A full ``global_route`` on
P25's routed database found every net routed and gave 1,448,009 original
resource units on M2 and 10,054,414 derated units in all; with only the
clock nets routed (P25's global route) the same placement had 1,892,649 and
12,477,961. The routed wires enter as blocked tracks, not as demand, which
is why the trial on P23 read a demand of 0.27%. The channel crossings are
full of routed wires, so the changed nets of a routed round can only detour
(with congestion passes, P23) or overflow (without, P24).

**P25-G, a routed repair with guide boxes** (``route_eco_guided.tcl`` on
P25's extraction, 12 threads). ``split_slow_long_nets`` inserted 355
buffers, ``repair_design`` 109 buffers in 193 nets and resized 24 cells,
setup repair resized 79 cells for 7 endpoints and hold repair inserted 159
buffers for 146 endpoints; the stage's estimate was setup +0.2 ps at SS and
27 pins over the slew limit. The 1,106 changed nets and the 6,211 beside
new or resized cells lost their wires and got, in place of a global route,
a guide on every layer from M2 to M7 over the box round their pins widened
by 3 um (``box_guides_for_unrouted``). The detailed route's first pass took
23 minutes and left 530,056 violations and 864,318 vias (P25: 17,328 and
541,336): within such boxes the router stacked vias and crossed other nets
on every layer. The run was stopped there.

**Full global routes of P25-G's placement** (``route_again_global.tcl``, 4
threads each). With the level's layer adjustments the overflow rose to
2,305 units (M6 1,789), with ``-critical_nets_percentage 30`` to 2,243, and
with adjustments of 0.10 in place of 0.25 it stayed at 139. Their
estimates at SS read 345, 369 and 225 pins over the slew or capacitance
limit and setup -1,326.5, -1,078.0 and -1,221.0 ps. ``split_slow_long_nets``
chains its buffers from the driver to the one nearest the loads and back
(run P12's order), and with P24's and P25-G's splits on one net the path
from ``port_data[209]`` to tile 6 ran through 13 buffers.

**P26a and P26b, long nets buffered again** (``route_again_global.tcl`` with
``ECO_REBUFFER_WIRE_UM`` on P25's extraction, 4 threads). The 153 split
buffers of P24 were removed, ``repair_design`` buffered every net longer than
100 um (P26a: 3,082 nets, 3,324 buffers) or 70 um (P26b: 6,527 nets, 6,924
buffers), setup repair found no endpoint to mend and hold repair inserted
187 buffers. P26a's estimate before routing was setup +79.7 ps at SS and 56
pins over the slew limit. The global routes then ended with 1,629 (P26a)
and 3,104 (P26b) units of overflow, most of it on M6, and read 312 and 244
pins over the limits and setup -42.7 and -83.6 ps at SS. The added buffers
crowd the channels, and the detours they cause undo them. Neither was
routed in detail.

**P27, a routed repair by sizing** (``route_eco_size.tcl`` on P25's
extraction, 8 threads). The 186 nets over the slew limit lost their guides
first: with guides on every net the resizer took its parasitics from the
global router and stopped with RSZ-0074 (net19279), and without an
incremental global route started, the first resize crashed in the router's
callback (signal 11 in ``addDirtyNet``). ``upsize_slow_drivers`` gave 162
drivers at least three times their drive, ``repair_design`` inserted 126
buffers in 242 nets, setup repair by resizing and threshold swaps only (293
cells) left 12 endpoints short, and hold repair inserted 159 buffers. The
estimate after the repairs read setup -183.3 ps and 70 pins over the slew
limit at SS. 900 changed nets and 4,888 beside them lost their wires; the
detailed route was stopped in its first pass to free the cores for P28.

**P28, split chains in signal order and a route with more capacity**
(``route_again_global.tcl`` with ``ECO_STRAIGHTEN_SPLITS=1`` on P24's
placement, global route at 3 threads, detailed route at 11).
``straighten_split_chains`` placed P24's 153 split buffers again in signal
order (the chain of the path above now runs at x = 13, 44, 75, 107, 142,
178 and 214 um). With the level's layer adjustments of 0.25 the global
route ended with 62 units of overflow and read 311 pins over the limits
and setup +9.4 ps at SS; with 0.10 on M2 to M5 (``ECO_GRT_ADJUST=0.10``) it
took 7 min 30 s, ended with no overflow and 1,419,121 um of wire, and read
115 pins and setup +87.6 ps. The detailed route of the latter went from
21,683 violations to 2,906, 1,758, 267, 103, 42, 6 and 0 (29 min 28 s,
1,345,397 um, 534,303 vias). On its extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - setup worst
     - hold worst
     - pins over slew or capacitance
   * - SS
     - +57.1 ps
     - +27.8 ps
     - 174
   * - TT
     - +190.1 ps
     - +11.5 ps
     - 42
   * - FF
     - +266.6 ps
     - -1.5 ps
     - 24

Setup is met at every corner in the flow's own timing, for the first time
with the changed ring (``p28_stage_timing.txt``; layout picture
``fbf_top_route_p28.png``). The slew limit is not, and P28 was not signed
off. P28's final stage and GDS (``TOP_FIX=1``, ``final.tcl``) were judged
by ``signoff run signoff/fbf_top.toml -j 8 --only slack,electrical,clocks``
(P28-S, 8 threads; with ``--only`` no sign-off): ``SIGNOFF FAIL fbf_top
(not signed off): 1 passed; failed: slack, electrical``. Setup +57.6 ps;
hold -1.5 ps at FF on one endpoint of 22,182 (scan path
``u_exchange.middle[2176]_reg/QN`` to ``u_exchange.middle[879]_reg/SI``);
173 pins over the slew limit at SS (worst ``place15277/A``, 0.764 ns), 41
at TT and 23 at FF, and one over capacitance (``_22850_/Y``, 50.2 fF against
46.08); the clocks group passed, 16 of 16 items. These agree with the
flow's own figures above.
``TOP_FIX=1`` builds P28's recipe (stages ``eco4_place`` and ``eco4``).

**P29, P28's slow nets split and everything routed again**
(``route_again_global.tcl`` with ``ECO_SPLIT_SLOW=1``,
``ECO_STRAIGHTEN_SPLITS=1`` and ``ECO_GRT_ADJUST=0.10`` on P28's
extraction, 12 threads). ``split_slow_long_nets`` inserted 163 buffers,
``repair_design`` 105 buffers in 187 nets (21 cells resized), setup repair
found nothing to mend and hold repair inserted 176 buffers for 170
endpoints; 316 split buffers were then placed in signal order. The stage's
estimate before routing read setup +87.0 ps and 30 pins over the slew limit
at SS. The global route (11 min 17 s) had no overflow and read 116 pins and
setup +82.8 ps; the detailed route went from 21,653 violations to 0 in 15
passes (28 min 46 s, 1,352,723 um, 537,216 vias). On its extraction setup
reads -5.1 ps at SS, +125.2 ps at TT and +202.6 ps at FF, hold +24.5, +14.2
and -0.2 ps, and 166, 79 and 51 pins are over the slew or capacitance
limit. Routing the whole design again moves the detours to other nets:
P28 had 174 such pins at SS and P29 166, so repeating the step does not
converge. P29 was not signed off.

Top, rebuild and the incremental route's wires
----------------------------------------------

The build folder was empty, so both levels were built again from clean
folders on the files of commit 0299891. The tile (12 threads, 14 min) gave
views equal to the committed ones, and ``signoff run signoff/fbf_tile.toml``
on it ended ``SIGNOFF PASS fbf_tile: 29 passed`` with setup +21.7 ps at SS
and hold +4.9 ps at FF (P8-R2). The top was built in P21's and P23's order
(10 threads through the detailed route, then 12). Its stages gave P21's
figures again: 38,793 cells and 5,672.0 um2 after the tree, setup +17.2 ps
and hold +7.9 ps on placement estimates, 492 units of overflow after the
first global route, segment means from -61.8 to +43.0 ps after the second
balance round, and three violations left for one more attempt after the
first round's detailed route, as in P23.

We read the public source of OpenROAD's global router (a recent version,
not the installed build's own source). An incremental route that starts on a routed database counts every wire as
used tracks, and frees that usage only for a wire that it destroys itself,
on a net that the changes dirtied. Every routed round of this flow destroys
the changed nets' wires before it ends the incremental route, so their old
tracks stay counted as used, and the new routes must find other tracks. We
ran ``route_eco_size.tcl`` twice on the first round's extraction, with the
same repairs (163 drivers resized, 1,553 changed nets, 5,792 nets beside new
or resized cells), once with the wires destroyed before the incremental
route ends and once after it (P30-A, not routed in detail):

.. list-table::
   :header-rows: 1

   * - on the global route after the repairs
     - wires destroyed before
     - wires left to the router
   * - pins over the slew limit at SS (estimate)
     - 65
     - 13
   * - nets without wires whose guides run over twice their span plus 40 um
     - 198
     - 146
   * - guide length of the 7,072 nets without wires
     - 276,952 um
     - 266,224 um
   * - longest guide beyond its net's span
     - 431 um
     - 260 um

``route_eco_size.tcl`` now leaves the changed nets' wires to the router.
The script clears the guides of the nets over the slew limit, so that the
resizer estimates them from placement, and the incremental route does not
route again a net whose pins stayed in their gcells. In the first run 106
such nets were left with neither wires nor guides, and the check before the
stage is saved stopped it (``106 nets have neither wires nor guides``);
with those nets made again as new nets, 7 nets on cells beside new or
resized ones stopped it next. Each such net is now made again under its own
name after the neighbours' wires are destroyed, and a second incremental
route routes it. The planned rounds (``route_eco_plan.tcl``) and the third
stage still destroy the wires first, so P23's and P28's rounds were not
built with this change.

**P28-R and P30, a sizing round on P28.** The rebuilt top went on
through P23's two rounds and P28's stages (``make
build/flow/fbf_top/eco4.spef TOP_FIX=1``, 12 threads). Its fourth stage's
global route read 1,419,121 um of wire as P28's did, and its detailed
route went from 21,683 violations to 0. The flow's own timing on its
extraction gives P28's figures exactly: setup +57.1 / +190.1 / +266.6 ps
(SS / TT / FF), hold +27.8 / +11.5 / -1.5 ps and 174 / 42 / 24 pins over
the slew or capacitance limit (P28-R).

P30 is ``route_eco_size.tcl`` on P28-R's extraction (stage ``eco5``, 14
threads, files of commit c7df674). It sized 80 drivers up, 24 more had no
stronger cell (scan flip-flops among them), and the resizer then put 115
buffers on 185 nets and 176 hold buffers in. At SS 174 pins over the slew
limit before the repairs became 39 on the repairs' own estimate and 9 on
the global route's. 722 changed nets and 4,416 beside them lost their
wires, and 31 changed nets were made again for want of guides. Its
detailed route (up to 64 passes) read 18,295, 1,609, 974, 183, 120, 46,
33 and 33 violations after its first eight passes, and it had not finished
when the run was stopped. P30 has no extraction, so its timing and
electrical checks are not measured, and no sign-off group was run on it.

Top, run P31
------------

P31 is main's default top flow with the routed rounds of commits 4d9d2e4
and 967490f: release 1.0's flow through the detailed route (14 threads,
files of commit 1f149ec, global placement and routes as P21's: 261 units of
overflow, 1,484,916 um on the global route, detailed route clean), then the
planned flow's two rounds at 14 threads, in which

* the drivers of pins over the slew limit at SS on the extraction get at
  least three times their drive before ``repair_design``, scan flip-flops
  included (``upsize_slow_drivers`` with ``upsize_dont_use``), since
  ``repair_design`` reads a net that it changes as its placement estimate;
* the changed nets keep their wires until the incremental global route has
  ended, and nets left with neither wires nor guides are made again
  (``route_changed_nets``, the order of section Top, rebuild and the
  incremental route's wires);
* a detailed route that leaves violations after two attempts routes again,
  in two more, the nets with a wire within 2 and then 5 um of them.

Round 1 (``eco1_place``, 14 threads):

.. list-table::
   :header-rows: 1

   * - step
     - P31
   * - pins over the slew or capacitance limit at SS on the route stage's extraction
     - 929 (219 at TT, 122 at FF)
   * - after 356 drivers were sized up (77 of them scan flip-flops; 11 without a stronger cell)
     - 71
   * - after ``repair_design`` (219 buffers on 286 nets) and 738 hold buffers
     - 53 (35 at TT, 43 at FF), on the repairs' own estimate
   * - on the global route's estimate after the incremental route
     - 4
   * - nets routed again
     - 2,729 changed, 13,596 beside new or resized cells, 213 made again

Clock centring gave the same pairs and segments as P23's first round (pairs
293.5 to 362.2 ps, tile flip-flops 511.4 to 566.7 ps, expected spread 56.5
ps). The round's detailed route went from 37,244 violations after its
first pass to 5 after 24, and its two attempts with the violations' own
nets ended at 7 and 8: M3 spacings of ``u_exchange.selected[1403]``,
``net6244`` and ``_11490_`` against supply vias at the channel crossing
left of the centre (x 109.4 to 109.6 um, y 201.7 to 204.1 um). The stage
stopped there and saved ``eco1_violations.odb``. ``route_eco_resume.tcl``
(commit 967490f) took that database on at the third attempt, which routed
478 nets within 2 um of the violations again: 3,495, 680, 490 violations
after its first three passes and 1 after 24. The fourth attempt routed
1,138 nets within 5 um of it again, from 5,318 violations to 5 after 24
passes, and the stage stopped again. The five are M3 spacings (and one
short) of five other nets against the same supplies, at x 109.4 to
109.6 um and y 202.5 to 203.6 um.

The supplies there are the vertical channel's M5 strap (VDD at x 109.512
to 109.632 um, over the whole die) and its via stacks down to the M1 and
M2 rails, one every rail (0.54 um apart), each with an M3 pad of 90 by
34 nm (``DRCFILL``) between ``VIA23`` and ``VIA34``. The pads form a
column on M3 down the middle of the channel, and at the crossing every net
that the router put on the M3 track beside them broke the spacing rule.
The first detailed route of the same routes had left none there. P31 has
no routed round, so no extraction, timing or sign-off of it exists. The
rounds of P31 are kept as ``TOP_ROUNDS=size``
(``route_eco_plan_size.tcl``), and the default flow builds P23 again.

Two probes on P31's ``eco1_violations.odb`` (6 threads, a trial copy of
``route_leftover_violations`` that is not in the repository) put an M3
routing obstruction over the supply pads beside each violation, from the
leftmost pad to the rightmost (x 109.335 to 109.617 um) and 3 um above
and below it (two boxes, y 199.483 to 206.327 um), and routed again the
nets with a wire in the boxes:

.. list-table::
   :header-rows: 1

   * - probe
     - nets routed again
     - violations after passes
   * - the resumed third attempt with the obstructions
     - 440 (in the boxes or within 2 um of the violations)
     - 3,223 after 1, 205 after 9 and 10; stopped at pass 10
   * - the obstructions alone
     - 141 (a wire in the boxes)
     - 1,769 after 1, 316 after 5; stopped there

The 316 of the second probe lie over the whole crossing (x 103.8 to 115.0
um, y 195.5 to 206.6 um), and all but 11 are between signal nets (66 M3
shorts, 39 M3 end-of-line keep-outs, 24 M5 shorts, the rest on M2 to M7
and their cuts). With the pads' column closed, the crossing has too few M3
tracks for its nets: the pads are where the router's shortage shows, not
its cause. The obstruction was not kept.

Top, run P23-R
--------------

P23-R is main's default top flow (``make top``, P23's recipe) built again:
the route stage of P31 (14 threads, files of commit 1f149ec, P21's recipe),
then ``route_eco_plan.tcl``'s two rounds, the final stage, the GDS, the
views and ``make handoff`` at 8 threads with the files of commit 5057172.

.. list-table::
   :header-rows: 1

   * - P23-R stage (8 threads)
     - result
     - wall clock
   * - round 1 repairs
     - clock pairs 293.5 to 362.2 ps (as P23)
     - 38 min
   * - round 1 detailed route
     - 39,620 violations after the first pass, 3 after the last; one attempt with their 3 nets left the same 3, each a spacing against a tile edge without a shape in the database (tiles 6, 8 and 10, on M2, M3 and M5, as in P23)
     - 64 min
   * - round 2 repairs and detailed route
     - 1,358 changed nets and 4,874 beside them; 19,408 violations after the first pass, 0 at the end (as P23)
     - 33 min
   * - final, GDS, views, hand-off
     -
     - 11 min

**P23-RS**, ``signoff run signoff/fbf_top.toml -j 8`` on P23-R with
``tb/pending`` as at commit 9c69b32 (56 min)::

    FAIL  rebuilt      1 of 3 items passed
            fail views/fbf_top_SS.lib: 5564 entries differ from build/handoff/fbf_top/fbf_top_SS.lib: fbf_top/cfg_clk/capacitance (29.7222 against 32.6387), ...
            fail views/fbf_top_FF.lib: 5519 entries differ from build/handoff/fbf_top/fbf_top_FF.lib: fbf_top/cfg_clk/capacitance (30.2157 against 33.1323), ...
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        28 of 30 items passed
    OPEN  record       15 of 18 items passed
    SIGNOFF FAIL fbf_top (not signed off): 27 passed; failed: rebuilt; open: slack, electrical, record; not applicable: frozen, antenna, faults

Every figure of the slack, electrical and record checks equals P23-S's:
setup -285.45 ps at SS and -82.944 ps at TT on
``u_input_stage.port_data[251]_reg/QN`` to
``g_tile[7].u_tile/sample_data[27]``, +47.4 ps at FF; hold +31.4 ps at SS,
+17.4 ps at TT and +2.4 ps at FF; 231, 159 and 125 pins over the slew
limit at SS, TT and FF (worst ``_16834_/A2``, 1.117 ns at SS) in both
modes, and 8 pins over the capacitance limit at every corner (worst
``u_exchange.middle[820]_reg/QN``, 56.85 fF at SS); cell area 5,846.4
um2, 1,383,672 um of wire, IR drop 1.56%, no DRC violation in the deck's
windows. The twelve failing electrical items are slew and capacitance in
each mode and corner. The check ``rebuilt`` compares ``views/`` (release
1.0.1's views of P15) with the hand-off just built: the LEF is equal and
the Liberty views of both corners differ, since the ring and the layout
changed. P23-S passed ``rebuilt``; why it passed there was not
established.

Commit 1b06d3f lists each failing item in ``tb/pending`` with its figure,
the two Liberty views among them: ``views/`` keeps the signed-off views of
P15 until a top with the current ring is signed off.

The own checks on P23-R (``make`` on its final databases and P23-RS's
reports, 4 to 6 threads):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``four-state``
     - pass on the RTL and the synthesized netlist: ``out_valid``, ``ring_out``, ``scan_out`` and ``scan_cfg_out`` known for 64 ``cfg_clk`` cycles after reset
   * - ``scan-shift``
     - pass on both levels at stage final (17 chains at the top)
   * - ``targets``
     - 14 of 14 pass: IR drop 1.66% (VDD) and 1.70% (VSS) summed with the tile, largest register fanout 17 at the top, SLVT 3.5% of the top's cells, latency 19 in the gate simulations
   * - ``flat-timing``
     - fails setup in func at SS: -389.3 ps on ``u_input_stage.port_data[251]_reg`` to ``g_tile[7].u_tile/u_coarse.sample_q[27]_reg`` (-167.8 and -11.1 ps on the next two endpoints); func at FF +19.1 ps, shift at SS +385.0 ps; hold +22.2 ps at SS and +1.9 ps at FF; core_clk insertion 569.0 ps at SS (limit 595), spread 59.6 ps over both levels (limit 100)

``make signoff`` judged the own checks only by their exit status until
commit 1b06d3f, so this miss would have failed it too. It is now judged
against ``own:CHECK:ITEM`` rows of ``tb/pending`` by
``scripts/own_pending.py``, and the flat-timing miss has its row.

**P23-RS2**, the same sign-off run on P23-R with ``tb/pending`` of commit
1b06d3f (8 jobs, 53 min; verdict lines in ``p23r_signoff.txt``)::

    SIGNOFF OPEN fbf_top (not signed off): 27 passed; open: slack, electrical, rebuilt, record; not applicable: frozen, antenna, faults

Top, run P32
------------

The build folder was empty again, so both levels were built from clean
folders. The tile (8 threads, files of commit 4314ef3, 19 min) gave views
equal to the committed ones, and ``signoff run signoff/fbf_tile.toml -j 4``
on it ended ``SIGNOFF PASS fbf_tile: 29 passed`` with setup +21.7 ps at SS
and hold +4.9 ps at FF (P8-R4).

P32 is P28's recipe with P30's sizing round on it, built from synthesis in
one make call (``make build/flow/fbf_top/eco5.spef TOP_FIX=1``, 14 threads,
files of commit 4314ef3; ``flow/fbf_top/plan.tcl`` took commit 28ddfe0's
change while the stages ran, and that change, the final stage's choice, is
read by no earlier stage), then ``make top
build/handoff/fbf_top/.written TOP_FIX=2`` (12 threads) for the final
stage, GDS, views and hand-off.

.. list-table::
   :header-rows: 1

   * - P32 stage
     - result
     - wall clock
   * - scan, floorplan, placement and tree (synthesis ran beside the tile)
     - as P21
     - 7 min
   * - global route (one thread for most of it)
     - 1,484,916 um, as P21
     - 74 min
   * - detailed route and extraction
     - clean
     - 24 min
   * - rounds 1 and 2 (``route_eco_plan.tcl``)
     - round 1: 3 violations without a shape after its route, as P23; round 2: 0
     - 91 min
   * - third stage's repairs and fourth stage (``TOP_FIX=1``)
     - the fourth stage's detailed route went from 21,683 violations to 0 in 13 passes (P28-R: 0 in 8)
     - 62 min
   * - fifth stage (``route_eco_size.tcl``), repairs
     - 174 pins over the slew limit at SS before (P28's count); 101 drivers sized up, 3 without a stronger cell; ``repair_design`` 88 buffers in 164 nets; 177 hold buffers for 171 endpoints; 773 changed nets and 5,450 beside new or resized cells routed again, 42 made again; 21 pins over the slew limit at SS on the global route's estimate
     - 2 min
   * - fifth stage, detailed route
     - 21,840 violations after the first pass, 10 after the eighth, 1 after the 29th; the one left is an M2 spacing against tile 6 (net ``net6438``) without a shape in the database, so the stage was saved
     - 42 min
   * - final, GDS, views, hand-off
     -
     - 10 min

The flow's own timing on the fifth stage's extraction (``make stage-timing
STAGE=eco5 TOP_FIX=2``, 3 threads)::

    eco5 TIMING SS: setup worst 54.9 ps, hold worst 30.7 ps, 24 pins over the slew or capacitance limit
    eco5 TIMING TT: setup worst 188.1 ps, hold worst 15.6 ps, 19 pins over the slew or capacitance limit
    eco5 TIMING FF: setup worst 264.7 ps, hold worst 0.5 ps, 17 pins over the slew or capacitance limit

Against P28 the sizing round took the pins over the limits from 174 to 24
at SS and the worst hold at FF from -1.5 to +0.5 ps, and kept setup within
3 ps. All 24 at SS are slew misses (worst ``place16070/A``, 419.6 ps
against 320 ps), on inputs of repair buffers and of the split chains'
buffers (``place*``, ``fanout*``, ``wire6351``) and on six logic inputs; no
pin is over the capacitance limit at SS.

Open
----

* The top is not signed off with the changed ring. P23-R, main's default
  top, misses setup (-285.5 ps at SS on 2 endpoints in sign-off, -389.3 ps
  in flat timing) and the slew and capacitance limits (231 and 8 pins at
  SS); hold, DRC on the deck's windows, LVS, IR drop and the clocks passed.
  Those items and their figures are the open rows of ``tb/pending``, as
  are the Liberty views: ``views/`` holds release 1.0.1's views (P15, ring
  of before the change).
* The router's reports without a shape (three in P23's first round, 163
  in P24's third stage) are judged by sign-off's DRC only where its
  sampled windows reach them. The router's last report kept the same 430
  boxes in P24 after their nets had been routed again, so whether such a
  report describes the database it comes with is not settled.
* ``route_eco_plan_size.tcl`` (``TOP_ROUNDS=size``) and
  ``route_eco_size.tcl`` leave the changed nets' wires to the router; the
  default rounds (``route_eco_plan.tcl``) and the third stage
  (``route_eco_fix.tcl``) still destroy them before the incremental route
  ends.
* P31's first round did not route clean beside the M3 pads of the channel
  straps' via stacks at a channel crossing. An M3 routing obstruction over
  the pad column made that crossing worse (section Top, run P31): fewer
  nets through the crossing, or more tracks there, are still to be found.
  Via stacks whose M3 pads stand on the M3 tracks were not tried.
* P32 (``TOP_FIX=2``: P28, then the sizing round of P30) is the best top
  with the changed ring that has been measured: setup met at every corner
  and hold +0.5 ps at FF in the flow's own timing, and 24, 19 and 17 pins
  over the slew limit at SS, TT and FF. Another sizing round on its
  extraction, or the fifth stage's buffers placed where the split chains'
  wires do not detour, is still to be tried against those 24 pins.
* Every global-route estimate above read hold near -19 ps at SS where the
  extractions read +24 to +28 ps; the estimate was not used for hold.
* The third routed stage (commit 6e966aa) failed on P24: its global route
  without congestion passes crowds the channel crossings. The detoured nets
  need a route that neither detours nor crowds the crossings, or the
  crossings need less logic at placement.
* The global placement of the changed netlist piles cells at the channel
  crossings (P19, P20), and the global route there detours the clock trunk
  in both flows. Keeping the trunk out of the congestion (routing it first,
  or holding the crossings' cell density near that of the channels through
  placement) was not tried.

Runs
====

Every run that decided something, in order. Timing is at SS (0.63 V,
100 C) with 5% OCV and the SDC's uncertainty. Before the clock tree the
clocks are ideal and the wires are estimated from placement. Hold, overflow
and DRC are given only where the stage produces them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - T0
     - fbf_tile
     - synthesis
     -
     -
     -
     -
     -
     - 3,631.6
     - `first synthesis <first_synthesis.rst>`_
   * - T-A
     - fbf_tile
     - placement
     - -9.1
     - -348.6
     -
     -
     -
     - 3,958.5
     - `tile placement <tile_placement.rst>`_
   * - T-B
     - fbf_tile
     - placement
     - -4.7
     - -154.7
     -
     -
     -
     -
     - `tile placement <tile_placement.rst>`_
   * - T-C
     - fbf_tile
     - placement
     - -2.6
     - -12.1
     -
     -
     -
     - 3,967.5
     - `tile placement <tile_placement.rst>`_
   * - P0
     - fbf_top
     - synthesis
     -
     -
     -
     -
     -
     - 3,541.6
     - `first synthesis <first_synthesis.rst>`_
   * - P1
     - fbf_top
     - placement
     - -225.9
     - -14,383
     -
     -
     -
     -
     - `top placement <top_placement.rst>`_
   * - P2
     - fbf_top
     - placement
     - -0.3
     - -0.3
     -
     -
     -
     -
     - `top placement <top_placement.rst>`_
   * - P3
     - fbf_top
     - placement
     - -28.9
     - -80.8
     -
     -
     -
     -
     - `top placement <top_placement.rst>`_
   * - P4
     - fbf_top
     - placement
     - -16.3
     - -16.3
     -
     -
     -
     - 4,806.7
     - `top placement <top_placement.rst>`_
   * - T-D
     - fbf_tile
     - GDS, sign-off
     - +21.0
     - 0
     - +6.4
     - 0
     - 0
     - 4,307.0
     - `tile routing <tile_route.rst>`_
   * - P5
     - fbf_top
     - placement, input stage changed
     - +136.5 (port paths)
     -
     -
     -
     -
     -
     - `input stage port paths <input_stage_timing.rst>`_
   * - P6
     - fbf_top
     - GDS
     - +200.4
     - 0
     - -41.5
     - 245 gcells, cleared by detailed route
     - 0 (router)
     -
     - `top routing <top_route.rst>`_
   * - P6-S
     - fbf_top
     - sign-off, timing and layout only
     - -63.4
     - -0.203 ns
     - -99.4
     -
     -
     -
     - `top sign-off <top_signoff_partial.rst>`_
   * - P6-W
     - fbf_top
     - whole sign-off run, first-pass layout
     - -63.4
     - -0.203 ns
     - -99.4
     -
     - pass (388 windows)
     -
     - `first-pass sign-off <top_signoff_first_layout.rst>`_
   * - P7
     - fbf_top
     - GDS, rebuilt from the frozen RTL, segment clock trees, routed ECO off
     - +254.5
     -
     - -37.5 (SS)
     - 416 gcells, cleared by detailed route
     - 0 (router)
     - 5,748.0
     - `top rebuild <top_rebuild.rst>`_
   * - P7-S
     - fbf_top
     - whole sign-off run
     - -150.3
     - -0.249 ns
     - -36.3
     -
     - pass (388 windows)
     -
     - `top sign-off <top_signoff.rst>`_
   * - P8a
     - fbf_tile
     - sign-off at the 58% outline (88.56 um die), synthesis of 07d4157's flow
     - +23.0
     -
     - +6.3
     - 0
     - pass
     - 4,311.8
     - `top closure <top_closure.rst>`_
   * - P8a
     - fbf_top
     - routed ECO trial on the P8a tile, stopped in check_placement
     - +119.1 (global route)
     -
     - -30.3 (global route)
     - 0
     - 1 (router)
     - 5,722.5
     - `top closure <top_closure.rst>`_
   * - P8
     - fbf_tile
     - sign-off, arrays mapped to registers in synthesis (recorded)
     - +21.7
     -
     - +4.9
     - 0
     - pass
     - 4,331.5
     - `top closure <top_closure.rst>`_
   * - P8
     - fbf_top
     - GDS, 420.288 um die, routed ECO with every net routed again
     - +102.5 (global route)
     -
     - -9.5 (global route)
     - 0
     - 0 (router)
     - 5,834.2
     - `top closure <top_closure.rst>`_
   * - P8-S
     - fbf_top
     - whole sign-off run (recorded)
     - +66.3
     -
     - -9.8 (FF, 22 endpoints)
     -
     - pass (370 windows)
     -
     - `top closure <top_closure.rst>`_
   * - P9
     - fbf_top
     - GDS, second routed ECO round on P8's ECO database (1,642 changed nets and 8,086 beside them routed again)
     -
     -
     - +10.0 (estimate, every corner)
     -
     - 0 (router)
     -
     - `top closure <top_closure.rst>`_
   * - P9-S
     - fbf_top
     - whole sign-off run (recorded)
     - -324.3 (1 endpoint)
     -
     - +5.0 (FF)
     -
     - pass (370 windows)
     - 6,073.2
     - `top closure <top_closure.rst>`_
   * - P10
     - fbf_top
     - second round's global route with 0.75 on M2 to M5; detailed route stopped at 529 violations (not kept)
     -
     -
     -
     - 295 (that route's own count)
     - 529 (router)
     -
     - `top closure <top_closure.rst>`_
   * - P11
     - fbf_top
     - GDS, third routed ECO round on P9 (wires of changed nets estimated at M2, 10 ps more hold margin at the tiles' clock pins; 477 changed nets and 2,369 beside them routed again)
     -
     -
     - +10.0 (estimate, every corner)
     -
     - 0 (router)
     -
     - `top closure <top_closure.rst>`_
   * - P11-S
     - fbf_top
     - whole sign-off run (recorded); FAIL only on a pending row that no longer failed, 14 pins over slew at SS
     - +73.4
     -
     - +8.9 (FF)
     -
     - pass
     - 6,090.9
     - `top closure <top_closure.rst>`_
   * - P12
     - fbf_top
     - GDS, fourth routed ECO round on P11 (12 nets over slew split by 22 buffers; 75 changed nets and 712 beside them routed again)
     -
     -
     - +10.0 (estimate, every corner)
     -
     - 0 (router)
     -
     - `top closure <top_closure.rst>`_
   * - P12-S
     - fbf_top
     - whole sign-off run (recorded): OPEN, 29 passed, 1 pin over slew at SS
     - +75.6
     -
     - +8.1 (FF)
     -
     - pass
     - 6,095.1
     - `top closure <top_closure.rst>`_
   * - P13
     - fbf_top
     - GDS, fourth routed ECO round on P11 (219 long nets over 260 ps split by 487 buffers in reversed chains; 745 changed nets and 5,107 beside them routed again; not kept)
     -
     -
     - +10.0 (estimate, every corner)
     -
     - 0 (router)
     -
     - `top closure <top_closure.rst>`_
   * - P13-S
     - fbf_top
     - sign-off run stopped after the timing checks: setup -611.6 ps on 51 endpoints, 219 pins over slew
     - -611.6
     - -8,812
     - pass
     -
     -
     -
     - `top closure <top_closure.rst>`_
   * - P14
     - fbf_top
     - GDS, fourth routed ECO round on P11 with P13's rule and the chains in driver-to-load order (code not committed; not kept): 19 pins over slew at SS in an own timing session
     - +89.9 (own timing session)
     -
     -
     -
     - 0 (router)
     -
     - `top closure <top_closure.rst>`_
   * - P15
     - fbf_top
     - GDS, fifth routed ECO round on P12 (the driver of the one pin over slew made INVx3, the earliest top register moved to a later leaf of the clock tree; 4 changed nets and 44 beside them routed again)
     - +105.9 (flow's own timing)
     -
     - +8.1 (flow's own timing, FF)
     -
     - 0 (router)
     -
     - `top closure <top_closure.rst>`_
   * - P15-S
     - fbf_top
     - whole sign-off run (recorded): SIGNOFF PASS, 30 passed
     - +76.1
     -
     - +8.1 (FF)
     -
     - pass (370 windows)
     - 6,095.1
     - `top closure <top_closure.rst>`_
   * - R1.0
     - fbf_tile, fbf_top
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 00ec403, in one piece: SIGNOFF PASS at both levels (29 and 31 passed), every own check passed
     - +21.7 (tile), +76.1 (top)
     -
     - +4.9 (tile, FF), +8.1 (top, FF)
     -
     - pass
     - 4,331.5 (tile), 6,095.1 (top)
     - `release 1.0 <release_1_0.rst>`_
   * - R1.0.1
     - fbf_tile, fbf_top
     - release 1.0.1: the layouts of release 1.0 with views written again (clock tree paths from the port registers' arrivals, ``SYMMETRY X Y``, one SPEF); ``signoff run --release`` at both levels on the working build: SIGNOFF PASS (29 and 31 passed)
     - +21.7 (tile), +76.1 (top)
     -
     - +4.9 (tile, FF), +8.1 (top, FF)
     -
     - pass
     - 4,331.5 (tile), 6,095.1 (top)
     - `release 1.0.1 <release_1_0_1.rst>`_
   * - P16
     - fbf_top
     - planned flow to global route on P15's global placement: long-net rule at placement, resistance-aware route; 20 pins over the slew limit on the global route
     - +104.3 (global route)
     - 0
     - -7.9 (FF)
     - 0
     -
     - 6,216.6
     - `planned top flow <top_plan.rst>`_
   * - P17, P17n
     - fbf_top
     - as P16 with buffers weaker than BUFx6f kept from placement repair, with and without the resistance-aware route: 56 and 70 pins over the slew limit
     - +103.3, +103.6
     - 0
     - -5.1, -29.8 (FF)
     - 0
     -
     - 6,278.7
     - `planned top flow <top_plan.rst>`_
   * - P18
     - fbf_top
     - planned flow on P16's placement and tree: repair on the global route (no pin over a limit), detailed route, two routed ECO rounds (clock centring, repairs), final, views; flat spread 83.8 ps at SS
     - +225.6 (flow's own timing)
     -
     -
     - 0
     - 0 (router)
     - 6,309.9
     - `planned top flow <top_plan.rst>`_
   * - P18-S
     - fbf_top
     - sign-off of P18 in two runs, every group but rebuilt and record: 26 and 3 passed, none failed (SIGNOFF PARTIAL)
     - +121.6
     -
     - +4.3 (FF)
     -
     - pass
     - 6,309.9
     - `planned top flow <top_plan.rst>`_
   * - P8-R
     - fbf_tile
     - P8 built again from a clean folder (4 threads, files of 1cab490), views equal to the committed ones; sign-off SIGNOFF PASS, 29 passed
     - +21.7
     -
     - +4.9 (FF)
     -
     - pass
     - 4,331.5
     - `ring handshakes <ring_handshakes.rst>`_
   * - P19
     - fbf_top
     - planned flow from synthesis on the changed ring RTL: global route with overflow at the central crossing and clock trunk nets detoured, detailed route clean, first routed round stopped in hold repair (RSZ-0060)
     - -6.8 (global route)
     - -13.3 (global route)
     - -83.3 (global route)
     - 328
     - 0 (router)
     - 6,058.7 (global route)
     - `ring handshakes <ring_handshakes.rst>`_
   * - P20
     - fbf_top
     - trial on P19's floorplan: channel crossings blocked during global placement only; the crossings held 35% to 45% cell area after the tree, and the global route was stopped in its congestion iterations
     -
     -
     -
     -
     -
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P21
     - fbf_top
     - release 1.0's flow from synthesis on the changed ring RTL (global placement equal to P19's): global route with 261 units of overflow after two balance rounds, detailed route clean; the planned routed rounds on its routes stopped in the first round's detailed route on one M2 spacing violation at the edge of tile 10, in three runs of that stage
     -
     -
     -
     - 261
     - 0 (router), 1 after the first planned round
     - 5,672.0 (tree)
     - `ring handshakes <ring_handshakes.rst>`_
   * - P22
     - fbf_top
     - release 1.0's five routed rounds on P21's routes: second round stopped in hold repair (1,690 endpoints, worst -43.8 ps, RSZ-0060)
     -
     -
     -
     -
     -
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P23
     - fbf_top
     - GDS: P21's routes, then the planned flow's two routed rounds (12 threads, files of commit d941f9c); the first round's router report left three spacings against tile edges without a shape in the database
     -
     -
     - +10.0 (repair margin, every corner)
     -
     - 0 (router, second round)
     - 5,846.4 (sign-off)
     - `ring handshakes <ring_handshakes.rst>`_
   * - P23-S
     - fbf_top
     - sign-off: ``SIGNOFF FAIL``, slack and electrical; 231 pins over slew and 8 over capacitance at SS on 162 nets, 78 of them detoured
     - -285.5
     - -398.7
     - +2.4
     -
     - pass (370 windows)
     - 5,846.4
     - `ring handshakes <ring_handshakes.rst>`_
   * - P24
     - fbf_top
     - third routed stage on P23 (commit 6e966aa): 93 detoured nets made again, 153 buffers split 77 long nets, 12 pins over slew in the stage's estimate; detailed route failed with 430 violations (267 with shapes), 147 of them at one channel crossing
     -
     -
     - +10.0 (repair margin, every corner)
     -
     - 430 (router)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P25
     - fbf_top
     - P24's placement and repairs with every signal net but the clock's routed again (global route with congestion passes, then detailed route); 240 pins over slew at SS on 186 nets (flow's own timing on the extraction)
     - -396.7
     -
     - -0.2 (FF)
     - 125
     - 0 (router)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P25-G
     - fbf_top
     - routed repair on P25 with guide boxes in place of a global route; stopped after the first detailed pass at 530,056 violations
     - +0.2 (repair estimate)
     -
     -
     -
     - 530,056 (router, first pass)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P26a, P26b
     - fbf_top
     - global route again after buffering every net over 100 um or 70 um on P25's extraction; judged on the global route (312 and 244 pins over the limits) and not routed in detail
     - -42.7, -83.6 (global route)
     -
     -
     - 1,629, 3,104
     -
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P27
     - fbf_top
     - routed repair by sizing on P25 (162 drivers up, 126 buffers, setup by resizing only); estimate -183.3 ps and 70 pins over slew at SS; detailed route stopped in its first pass
     - -183.3 (repair estimate)
     -
     -
     -
     -
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P28
     - fbf_top
     - P24's placement with its split buffers in signal order, every signal net but the clock's routed again with layer adjustments of 0.10; 174 pins over slew at SS (flow's own timing on the extraction)
     - +57.1
     -
     - -1.5 (FF)
     - 0
     - 0 (router)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P28-S
     - fbf_top
     - ``signoff run --only slack,electrical,clocks`` on P28 (no sign-off): ``SIGNOFF FAIL``, slack (hold -1.5 ps at FF, one scan endpoint) and electrical (173 pins over slew and one over capacitance at SS); clocks passed
     - +57.6
     -
     - -1.5 (FF)
     -
     -
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P29
     - fbf_top
     - P28's slow nets split and repaired on its extraction, split chains in signal order, every signal net but the clock's routed again (adjustments 0.10); 166 pins over slew at SS (flow's own timing on the extraction)
     - -5.1
     -
     - -0.2 (FF)
     - 0
     - 0 (router)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P8-R2
     - fbf_tile
     - P8 built again from a clean folder (12 threads, files of 0299891), views equal to the committed ones; sign-off SIGNOFF PASS, 29 passed
     - +21.7
     -
     - +4.9 (FF)
     -
     - clean
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P30-A
     - fbf_top
     - trial on the first planned round of the rebuilt top: route_eco_size.tcl with the changed nets' wires destroyed before the incremental route ends (65 pins over slew at SS on the global-route estimate) and left to the router (13 pins); not routed in detail
     -
     -
     -
     -
     -
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P28-R
     - fbf_top
     - P28 built again from a clean folder (files of 0299891, 10 threads through the detailed route, 12 after); the flow's own timing on the extraction equals P28's (174 pins over slew at SS)
     - +57.1
     -
     - -1.5 (FF)
     - 0
     - 0 (router)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P30
     - fbf_top
     - routed sizing round on P28-R (route_eco_size.tcl with the changed nets' wires left to the router, stage eco5): 80 drivers sized up, 115 buffers, 176 hold buffers; 9 pins over slew at SS on the global-route estimate; detailed route at 33 violations after 8 passes when the session ended, not finished
     -
     -
     -
     -
     - 33 (router, unfinished)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P8-R3
     - fbf_tile
     - P8 built again from a clean folder (12 threads, files of 1f149ec), views equal to the committed ones; sign-off SIGNOFF PASS, 29 passed
     - +21.7
     -
     - +4.9 (FF)
     -
     - pass
     - 4,331.5
     - `ring handshakes <ring_handshakes.rst>`_
   * - P31
     - fbf_top
     - P21's recipe through the detailed route (14 threads), then the rounds of TOP_ROUNDS=size (commits 4d9d2e4, 967490f): round 1 sized 356 drivers up, 4 pins over slew at SS on the global-route estimate; its detailed route, resumed at the third attempt (route_eco_resume.tcl), ended with 5 M3 violations against the channel strap's via column after the fourth
     -
     -
     -
     - 261
     - 5 (router, round 1)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P23-R
     - fbf_top
     - P23 built again by main's default flow: P31's route stage (14 threads), the planned rounds, final, views and hand-off at 8 threads (files of commit 5057172); router 3 without a shape after round 1, 0 after round 2, as P23
     -
     -
     -
     - 261
     - 0 (router, second round)
     - 5,846.4 (sign-off)
     - `ring handshakes <ring_handshakes.rst>`_
   * - P23-RS
     - fbf_top
     - sign-off of P23-R with tb/pending of commit 9c69b32: ``SIGNOFF FAIL``, rebuilt (views/ Liberty against the hand-off); slack, electrical and record open with P23-S's figures; own checks: flat timing -389.3 ps setup at SS, the rest pass
     - -285.5
     - -398.7
     - +2.4 (FF)
     -
     - pass
     - 5,846.4
     - `ring handshakes <ring_handshakes.rst>`_
   * - P8-R4
     - fbf_tile
     - P8 built again from a clean folder (8 threads, files of 4314ef3), views equal to the committed ones; sign-off SIGNOFF PASS, 29 passed
     - +21.7
     -
     - +4.9 (FF)
     -
     - pass
     - 4,331.5
     - `ring handshakes <ring_handshakes.rst>`_
   * - P32
     - fbf_top
     - TOP_FIX=2 from a clean folder (14 threads through the fifth stage, 12 after): P28's recipe, then route_eco_size.tcl (101 drivers sized up, 88 buffers, 177 hold buffers); the flow's own timing on the fifth stage's extraction: setup met at every corner, hold +0.5 ps at FF, 24/19/17 pins over slew at SS/TT/FF
     - +54.9
     -
     - +0.5 (FF)
     -
     - 1 without a shape (router)
     -
     - `ring handshakes <ring_handshakes.rst>`_
   * - P32-S
     - fbf_top
     - sign-off of P32 with tb/pending of commit 1b06d3f (rows of P23-R): ``SIGNOFF FAIL``; slew 24/19/17 pins over at SS/TT/FF in both modes; setup and capacitance met (their P23-R rows stale); DRC, LVS, IR, clocks pass; own checks not run
     - +54.5
     -
     - +0.5
     -
     - pass
     - 5,900.1
     - `ring handshakes <ring_handshakes.rst>`_

The top's cell area counts its own standard cells and not the tiles.

The project's own checks on the routed levels are in `own checks <own_checks.rst>`_.

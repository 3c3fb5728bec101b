Own checks on the routed levels
===============================

The project's own checks were first run on the final databases of both levels
(tile of commit bad93c9, top of commit c5736fc).

Scan shift
----------

``make scan-shift`` traced and flushed every chain of both final netlists
in Verilator::

    SCAN SHIFT PASS chain 0: in 0 to out 0, 973 flip-flops, inverted, 128 bits out after exactly 973 shifts
    SCAN SHIFT PASS fbf_tile: every chain at stage final
    SCAN SHIFT PASS chain 16: in 16 to out 16, 55 flip-flops, inverted, 128 bits out after exactly 55 shifts
    SCAN SHIFT PASS: 17 chains
    SCAN SHIFT PASS fbf_top: every chain at stage final

The tile has four chains of 973 flip-flops. Each of the top's sixteen
``core_clk`` chains passes its tile's four chains and 559 or 560 of the top's
own flip-flops (4,451 or 4,452 in all), and the ``cfg_clk`` chain holds 55.

Four-state simulation
---------------------

``scripts/four_state.sh rtl`` on the frozen RTL::

    FOUR STATE: core reset held 128 core_clk cycles, cfg reset 4 cfg_clk cycles, both released at 127.75 ns
    FOUR STATE PASS: out_valid, ring_out, scan_out and scan_cfg_out known for 64 cfg_clk cycles after reset

The netlist run passed on the synthesized netlists made before commit
07d4157. It was not repeated on the frozen RTL's top netlist.

Rebuilt top
-----------

The own checks ran again on the rebuilt top (the flow of commit ddadfe6, routed
ECO off) and the tile of commit bad93c9.

``make scan-shift``: the tile's four chains of 973 flip-flops and all 17
chains of the top pass; each top ``core_clk`` chain holds 4,453 or 4,454
flip-flops (its tile's four chains and 561 or 562 of the top's own), the
``cfg_clk`` chain 55::

    SCAN SHIFT PASS chain 0: in 0 to out 0, 4453 flip-flops, inverted, 128 bits out after exactly 4453 shifts
    SCAN SHIFT PASS chain 15: in 15 to out 15, 4454 flip-flops, not inverted, 128 bits out after exactly 4454 shifts
    SCAN SHIFT PASS fbf_top: every chain at stage final

``make four-state``: passes on the RTL and on both synthesized netlists of
the frozen RTL.

Flat timing
-----------

The four runs of ``make flat-timing`` (func and shift, SS and FF) ran side
by side with two threads each, on both levels' final netlists and the
parasitics of the two sign-off runs (tile: its run from commit 03b7ef8's files; top: the
run of `top sign-off <top_signoff.rst>`_).

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - -284.2
     - +107.4
     - +479.3
     - +633.8
   * - hold slack (ps)
     - -18.8
     - -43.5
     - -18.8
     - -43.5
   * - largest arrival at a tile flip-flop (ps, at most 595)
     - 531.2
     - 392.6
     - 531.2
     - 392.6
   * - core_clk spread over both levels (ps, at most 100)
     - 124.9
     - 108.7
     - 124.9
     - 108.7
   * - the tile's own insertion (ps, plan 260)
     - 198.1
     - 134.8
     - 198.1
     - 134.8

Every loaded driver was annotated; 1,568 drivers whose nets reach no load
were left out. The script gives slack figures, not paths; the worst setup
path at func SS was not read further. In shift mode 32,768 tile flip-flops
behind clock gates have no clock arrival, since the gates' test enable is
held at 1 and OpenSTA passes no edge through such a gate, so shift mode
fails the clock-arrival item and its spread counts 38,487 flip-flops; that
item is a limit of the script's timer, listed as a miss.


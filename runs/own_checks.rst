Own checks on the routed levels
===============================

The project's own checks were run on the final databases of both levels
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

Not run yet
-----------

``make flat-timing`` and ``make targets`` read both levels' sign-off
reports, parasitics and final netlists, and the top's sign-off run had not
finished when this record was written.

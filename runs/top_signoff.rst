Top sign-off, whole run on the rebuilt top
==========================================

``signoff run signoff/fbf_top.toml -j 10 --record`` (CPUs 0 to 9) ran every
check on the rebuilt top (`top rebuild <top_rebuild.rst>`_), from the files
of commit ddadfe6, in 42 minutes. The tile's views and GDS are those that
its own run judged ``SIGNOFF PASS`` in this session.

Verdict: ``SIGNOFF FAIL fbf_top (not signed off): 25 passed; failed: ir,
clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt,
faults, record``. The record check wrote the run's 16 figures to
``runs/signoff.csv`` (the top's first row there). ``tb/pending`` now lists
ir and clocks too, with the figures below.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, placement, grid, macros, crossings, mutants, lvs, parasitics, corners, constrained, exceptions, sdc, power, drc, routing, levels, goals
     - pass
   * - slack
     - open: setup -150.3 ps at SS on 3 of 22,188 endpoints (``u_input_stage.g_row_copy[1].eob_reg`` to ``g_tile[4].u_tile/sample_eob``); hold -36.3 ps at FF on 493 endpoints, -26.6 ps at TT on 86, -18.8 ps at SS on 2
   * - electrical
     - open: 282 pins over the 320 ps slew limit at SS (worst 664.2 ps at ``place19939/A``), 91 at TT, 40 at FF; 2 outputs over their capacitance (``_28229_/Y`` 108.5 fF against 92.2 fF)
   * - clocks
     - fail: clock pin slew 78.4 ps at TT against 60 at ``u_reset_sync.u_core_sync.q_reg/CLK``, 1 of 9,038 pins; the port register arrivals, which the first pass missed by 28 ps, pass
   * - ir
     - fail: static drop 11.55% on VDD (80.9 mV at ``place20987``, 266.9, 423.6 um) and 8.78% on VSS (61.4 mV at ``u_exchange.middle[257]_reg``) against 2.5%, with each tile counted at its own run's 11.85 mW; power 242.4 mW. The drop map was not read
   * - drc
     - pass, on 388 of 1,936 windows; 277,636 markers lie in 19 rules that stock blocks break too and are not judged
   * - lvs
     - pass; the kit has no LVS deck, so metal and vias were traced to the cells' pins and the tiles were not checked inside

Against the first-pass layout (`first-pass sign-off <top_signoff_first_layout.rst>`_):
hold at FF went from -99.4 ps on 968 endpoints to -36.3 ps on 493, pins over
the slew limit at SS from 573 to 282, clock pins over 60 ps at TT from 28 to
1, and rtl, grid and levels now pass. Setup at SS went from -63.4 ps on 7
port paths to -150.3 ps on 3 paths into the tiles.

Figures: synth_cells 23,254, cell_area_um2 5,748, wire_length_um 1,403,900,
power_mw 242.38, setup_slack_ns -0.15027, hold_slack_ns -0.03633,
timed_endpoints 44,521.

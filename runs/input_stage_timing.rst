Input stage port paths
======================

Placed timing of the top (run P4) missed by 16.3 ps on a port path::

    Startpoint: in_valid (input port clocked by core_clk)
    Endpoint: u_input_stage.spectra[12]_reg
                                -16.3   slack (VIOLATED)

``in_valid`` and ``in_sob`` passed six cells of burst state and the
saturating spectrum count before a register, on top of the 400 ps input
budget. The burst state, the count, the channel capture and the discard
count now run one cycle late from registered copies of the markers, and the
port-side decision uses registered flags only (commit 07d4157). A closing
beat can never directly follow a completed spectrum, so the late count
needs a correction only for an ``in_sob`` accepted in the previous cycle.
The stage table and every port's timing are unchanged.

.. list-table::
   :header-rows: 1

   * - netlist
     - before
     - after
   * - synthesized, ideal clock
     - 6 cells, slack 332.0 ps
     - 3 cells, slack 435.6 ps
   * - placed (``make fbf_top-place``, 4 threads)
     - -16.3 ps, ``in_valid`` to ``spectra[12]``
     - +136.5 ps, ``in_sob`` to ``g_row_copy[0].eob``

The bench passed all twelve runs on the new RTL, coverage stayed at 100% of
lines and branches, and the mutants caught were 30 of 30 and 18 of 20 in
control logic. The new ``eob`` row copy has about 170 ps of slew because it
drives registers spread along the west edge.

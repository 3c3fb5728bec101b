Top sign-off, timing and layout groups
======================================

``signoff run signoff/fbf_top.toml --only timing,layout -j 14`` ran on the
routed top of commit c5736fc, whose netlist predates the input stage change
of commit 07d4157. A whole run started earlier stopped after its first
checks when the session that started it ended, so this partial run is the
top's first sign-off result.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, power, parasitics, corners
     - pass
   * - slack
     - fail: setup -63.4 ps at SS on 7 endpoints, hold -99.4 ps at FF on 968 endpoints
   * - electrical
     - fail: 573 pins over the 320 ps slew limit at SS, one output over its capacitance
   * - grid
     - fail: 78 supply pins on no net
   * - ir
     - error: the same cells have no supply net, so their current cannot be counted
   * - antenna
     - not applicable, the kit has no antenna rules

The tool's own lines::

    fail setup/func/SS: -0.063407 ns (at least 0), in_valid to u_input_stage.spectra[2]_reg/D; 7 of 22132 endpoints miss
    fail hold/func/FF: -0.09938 ns (at least 0), u_exchange.source[134]_reg/QN to u_exchange.middle[2254]_reg/D; 968 of 22124 endpoints miss
    fail slew/func/TT: 181 pins over; worst clkbuf_leaf_77_clock_row1_root/A 0.4948 ns (at most 0.32)
    fail pins: 78 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_row3_pair2_delay1/VDD, ...

The setup misses are the port paths that the input stage change removes.
The hold and clock slew misses have one cause, the stripe clock trees of
the top's own flip-flops (runs/top_route.rst). The unconnected supply pins
belong to the delay cells that balance the stripes: the flow marks them
dont_touch before ``global_connect``, which then skips them. The checks
clocks, sdc, constrained, exceptions, routing and macros had not finished
when this record was written, and the groups function, logic and decks were
not run on the top.

Register copies
===============

No register was cloned by the flow. The routed netlists of run P8 hold
exactly the flip-flops of their synthesized netlists (3,892 in the tile,
9,038 in the top, counted in ``synth.v`` and ``final.v``). The resizer's
clone move copied combinational gates only: one at the tile's placement,
one after its clock tree and two at its global route
(``RSZ-0049`` in the tile's stage logs), and none in the top.

Every register copy is in the RTL, where each keeps ``(* keep *)`` so that
synthesis leaves the copies apart.

.. list-table::
   :header-rows: 1

   * - copies
     - RTL
     - loads of one copy
     - chosen by
   * - ``g_row_copy[r].valid``, ``.sob``, ``.eob``, ``.shadow``, ``.shift``,
       one set a tile row
     - ``rtl/input_stage.sv``
     - the four tiles of a row
     - the register fanout limit of 24 (a single copy drives 16 tiles),
       and the placed timing of run P4 (`input stage port paths
       <input_stage_timing.rst>`_), which moved the markers' decision one
       cycle behind registered copies
   * - ``g_phase_copy[k].copy``, one a tile
     - ``rtl/exchange.sv``
     - the middle stage's select for one destination tile
     - the register fanout limit of 24 (one phase register would select
       the middle-stage multiplexers of all sixteen destinations)
   * - ``g_tile_copy[k].copy`` and one copy each for the input stage,
       exchange, drain and ring
     - ``rtl/reset_sync.sv``
     - one tile's or one unit's reset
     - the register fanout limit, and every core register leaving reset on
       the same edge

The largest register fanout in the routed netlists is 18 sinks in both
levels (``u_coarse.coarse_im[35]_reg`` in the tile,
``u_exchange.g_phase_copy[11].copy_reg`` in the top), from ``make
targets`` on run P8.

First synthesis and the lane count
==================================

Both levels were synthesized at full size with Yosys, LVT cells at SS and
every register kept apart (``make fbf_tile-synth fbf_top-synth``, commit
fbd1d42, 8 threads).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - clock gates
     - cell area (um2)
     - estimate
   * - fbf_tile
     - 26,494
     - 3,892
     - 12
     - 3,631.6
     - about 28,000 cells
   * - fbf_top, own logic
     - 23,099
     - 9,010
     - 0
     - 3,541.6
     - about 17,000 cells

The tile at eight lanes comes to 26,494 cells, 5% under the estimate. Four
lanes would halve the rotator and both column stages and move further from
it, and would also need a four-phase schedule that is not specified. The
lane count therefore stays at 8 and the latency stays frozen at 19 cycles.

The top exceeds its estimate by 6,100 cells. 7,621 of its cells are
inverters, because the only scan-capable flip-flop of the library has an
inverted output and the exchange and input registers pass their data
straight from one flip-flop to the next. The locked ceiling is 34,000
cells, so the count is within it with room to spare.

Without keep attributes, Yosys merged 101 cloned registers of the tile and
56 of the top (phase, reset and row copies) back into single flip-flops.
The synthesis script keeps every register apart.

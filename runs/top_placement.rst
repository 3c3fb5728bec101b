Top placement
=============

The top was placed against the placed tile's abstract and Liberty, which
are estimates until the tile is routed. Die 437.568 um square, sixteen
tiles of 92.88 um in a 4 x 4 array with 12 um channels and a 15.024 um
ring, 8 threads pinned to CPUs 0 to 7, commits b39c7b4 to fbd1d42.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global placement WNS (ps)
     - placement WNS / TNS (ps)
   * - P1
     - no placement regions, ``scan_en`` timed at 1 ns
     - -330.7
     - -225.9 / -14,383
   * - P2
     - ``scan_en`` bounded at 8 ns
     - -133.5
     - -0.3 / -0.3
   * - P3
     - regions for the exchange source and destination stages
     - +41.1
     - -28.9 / -80.8
   * - P4
     - input stage in the west ring region
     - +25.8
     - -16.3 / -16.3

P1 failed on the scan enable alone, as the tile did, and took the same fix.
In P2 timing was met, but only 892 of 2,560 source and 1,181 of 2,560
destination registers of the exchange stood in their channels, so the
exchange wires were left to the placer's choice. P3 put the two stages
into regions over the channels north and south of each tile row, and all
but two registers moved there. The channel register of the input stage
then drifted away from the west edge (``in_sob`` to ``channel_reg``), so P4
put every input stage register but the image tags into the west ring.

The one remaining miss of P4 is a port path::

    Startpoint: in_valid (input port clocked by core_clk)
    Endpoint: u_input_stage.spectra[12]_reg
                                -16.3   slack (VIOLATED)

``in_valid`` passes about seven levels of logic into the burst state and
the saturating spectrum counter after the 400 ps input budget. The input
stage is being changed so that every port reaches a register through at
most a few gates, with the bookkeeping moved one cycle later.

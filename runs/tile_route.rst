Tile clock tree, routing and the first whole sign-off run
=========================================================

The tile went from placement (run T-C) to GDS in one pass on 8 threads
(commits 7ce793b and d096dff), and ``signoff run signoff/fbf_tile.toml``
then ran every check on it.

Clock tree and repair
---------------------

The tree has 14 roots (``core_clk`` and the clock gate outputs), 356 SLVT
buffers and 3,904 sinks. Right after it the worst slack was -41.7 ps on 673
endpoints, because ``u_control.pipe_phase`` was clocked 39 ps late against
the accumulator words it feeds. Setup repair at SS brought it to +0.1 ps
with 65 resizes. Hold repair at FF with a 10 ps margin fixed 1,817
endpoints (worst -51.7 ps, ``sample_data`` into ``u_coarse.sample_q`` and
the scan hops) with 2,965 buffers, 5.3% of the area.

Routing
-------

Global routing on M2 to M5 found no overflow (M2 37.5%, M3 27.2%, M4 13.8%,
M5 1.4% of capacity), with -1.0 ps of setup and +10.0 ps of hold, so
detailed routing started from it. It took four passes from 5,144 violations
to none, in 8 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +21.0 ps
   * - hold slack, func, FF
     - +6.4 ps
   * - clock latency at SS, tile pin to flip-flop
     - 185 ps mean (plan 260 ps)
   * - clock skew
     - 31.8 ps (plan 40 ps)
   * - clock slew at the pins, TT
     - 23.2 ps
   * - utilization
     - 52.75% (target 58%)
   * - IR drop
     - 0.159% (limit 0.5%)
   * - power, workload at TT
     - 11.84 mW
   * - DRC, LVS, routing
     - clean
   * - lines, branches, mutants, control mutants
     - 100%, 100%, 100%, 75%

Three checks failed. ``sdc`` lacked port budgets for the tile's own ports,
which the configuration now gives (commit 5566505). ``electrical`` found
eight ports (``sample_sob``, ``sample_valid``, the four ``scan_out`` and two
more) that meet logic with no buffer between. ``record`` has no row yet,
since ``runs/signoff.csv`` is written only by a recorded run.

The utilization came out at 52.75% and not 58%. The outline assumed 20%
growth from the scan netlist (3,915 um2) through tree and repair, and the
tile grew 10% (4,307 um2 of cells). At the measured growth, 58% needs a
core of about 86.5 um a side in place of 90.72 um.

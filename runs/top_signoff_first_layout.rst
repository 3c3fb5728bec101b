Top sign-off, whole run on the first-pass layout
================================================

``signoff run signoff/fbf_top.toml -j 7`` (CPUs 8 to 14) ran every check on
the routed top of commit c5736fc, the first-pass layout, whose netlist
predates the input stage change of commit 07d4157. It took 60 minutes, most
of it in the DRC deck. It is the first whole sign-off run of the top; the
layout it judged has since been replaced (see `top rebuild <top_rebuild.rst>`_).

Verdict: ``SIGNOFF FAIL fbf_top (not signed off): 22 passed; failed: rtl,
clocks, levels, record; open: grid, ir, slack, electrical``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, size, design, structure, equiv, coverage, bench, crossings, placement, gatesim, macros, mutants, lvs, power, parasitics, corners, exceptions, constrained, sdc, routing, drc, goals
     - pass
     -
   * - rtl
     - fail: 61 of 9,008 registers and 48 of 4,352 tile inputs differ from the RTL
     - the netlist was synthesized before the input stage change of 07d4157
   * - slack
     - fail: setup -63.4 ps at SS on 7 endpoints; hold -99.4 ps at FF on 968 endpoints
     - stale input stage; stripe clock trees balanced on placement estimates only
   * - clocks
     - fail: port register arrivals 78.1 ps from their mean at SS (at most 50, 4 of 1,157); clock pin slew 280.6 ps at TT (at most 60, 28 of 9,010 pins)
     - the stripe trees took flip-flops far from their stripe on long leaf wires
   * - electrical
     - fail: 573 pins over the 320 ps slew limit at SS, one output at 99.6 fF against 92.2 fF
     - no repair after global routing
   * - grid, ir
     - fail: 78 supply pins of clock delay cells on no net; IR drop not computed
     - the delay cells were held before global_connect
   * - levels
     - fail: no sign-off run of fbf_tile had judged that tile GDS
     - the tile GDS was streamed again after the tile's run (GDS headers carry a time stamp); a new tile run, ``SIGNOFF PASS`` on the same GDS, followed
   * - record
     - error: ``runs/signoff.csv`` has no row for fbf_top
     - no top run has been recorded
   * - drc
     - pass, on 388 of 1,936 windows
     - 275,973 markers lie in 19 rules that stock blocks break too and are not judged
   * - lvs
     - pass
     - the kit has no LVS deck: metal and vias traced to the cells' pins, the tiles not checked inside

The project's flat timing script ran on this layout too (func, SS, with
the tile run's netlist and parasitics): setup -73.0 ps, hold -31.7 ps,
largest arrival at a tile flip-flop 542.5 ps (at most 595), spread over
71,227 core_clk flip-flops of both levels 236.8 ps (at most 100). Its first
run there failed its parasitics count on 1,555 top drivers whose nets reach
no load; the script now leaves those out, as sign-off does, and still fails
its bad input.

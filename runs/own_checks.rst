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


Flat timing with worst paths and clock gates in shift
-----------------------------------------------------

``scripts/flat_timing.tcl`` now prints the worst paths of every run and
times the tile flip-flops behind clock gates in shift mode. We ran it on
the tile in ``build/flow_p7/fbf_tile`` and the top in
``build/flow3/fbf_top`` (their ``final.v`` and ``final.spef``), the same
databases that both sign-off runs exported, byte for byte. The four runs
went one after another on one core with two threads, about 7 minutes each.

What changed in the script:

- For setup and hold, ``report_checks`` prints the three worst endpoints
  of every path group with the clock network expanded. The run fails when
  the report holds no path, or when its worst slack is not the slack
  figure of that run.
- Each ICG cell of the sequential libraries has a fall-only arc from CLK
  to GCLK under the condition ENA + !ENA*SE, beside its plain rise and
  fall arc. The script drops that condition from a copy of each library,
  as the sign-off timing does with its own copy, and fails when the arc is
  not found in every ICG cell.
- A flip-flop whose clock pin has an arrival but no clock now counts as
  one without a clock arrival. Without any clock the timer still gives
  every clock pin a finite arrival from the port.

The small case ``tests/cases/icg_shift.tcl`` (``make flat-timing-icg``,
also run by ``make flat-timing``) times an ICGx1_ASAP7_75t_R with a
flip-flop behind it, on the RVT SS library in three variants, each in a
session of its own:

.. list-table::
   :header-rows: 1

   * - gate held open by
     - installed library
     - clock-gating attributes and state table removed
     - condition dropped
   * - nothing (ENA and SE free)
     - rise 15.35 ps
     - rise 15.35 ps
     - rise 15.35 ps
   * - SE at 1 by set_case_analysis
     - no rise, no setup path
     - no rise, no setup path
     - rise 15.35 ps, setup path
   * - ENA at 1 by set_case_analysis
     - no rise, no setup path
     - no rise, no setup path
     - rise 15.35 ps, setup path
   * - SE at 1 from TIEHIx1
     - no rise, no setup path
     - no rise, no setup path
     - rise 15.35 ps, setup path

With ENA and SE at 0, no variant passes a rising edge. A tie cell acts
exactly like set_case_analysis, and the clock-gating description plays
no part. ``report_edges`` names the cause. With the condition at 1, the
timer disables the unconditional CLK to GCLK arc, which alone carries the
rise, because a conditional arc between the same pins is enabled::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.50:15.35
      v -> v 14.65:15.34
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.40:15.08

In a scratch copy of the case with its edit switched off, the third
variant failed as it should::

    ICG CASE FAIL edited: SE at 1 by set_case_analysis: rising arrival none at u_flop_port (free gate 15.35), 0 setup paths
    ICG CASE FAIL edited: 3 checks missed

Results of ``make flat-timing``:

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
     - +479.2
     - +633.3
   * - hold slack (ps)
     - -18.8
     - -43.5
     - -18.8
     - -43.5
   * - flip-flops without a clock arrival
     - 0
     - 0
     - 0 (was 32,768)
     - 0 (was 32,768)
   * - core_clk spread over both levels (ps, at most 100)
     - 124.9
     - 108.7
     - 124.9 over 71,255 flip-flops (was 38,487)
     - 108.7 over 71,255 flip-flops
   * - largest arrival at a tile flip-flop (ps, at most 595)
     - 531.2
     - 392.6
     - 531.2
     - 392.6
   * - the tile's own insertion (ps, plan 260)
     - 198.1
     - 134.8
     - 198.1
     - 134.8

The func figures are unchanged. Shift setup moved by 0.1 ps at SS and
0.5 ps at FF, because the port budgets count from the mean clock arrival,
which now takes in the gated flip-flops. The runs still fail on setup at
func SS, on hold at every corner and on the core_clk spread.

The paths show the causes. The worst setup path at func SS runs from
``u_input_stage.g_row_copy[1].eob_reg`` to
``g_tile[4].u_tile/u_control.last_spectrum_reg`` (-284.2 ps). The flop's
output drives 41.3 fF with 545.6 ps of slew, and the tile's first hold
buffer (``hold6670``) then takes 486.9 ps. The worst hold path at FF runs
from ``g_tile[6].u_tile/u_rotator.xout_data[38]_reg`` to
``u_exchange.source[998]_reg`` (-43.5 ps), and the worst at SS from
``u_image_drain.out_data[25]_reg`` to ``u_image_drain.step[7]_reg``
(-18.8 ps).

The sign-off timing also enables recovery and removal checks and the
inferred clock-gating checks. The flat script enables neither, so those
checks are not covered here.

``make flat-timing-fails`` ran on the placed netlists of the same two
folders and passed, with these three bad inputs:

- Parasitics of a single net. The run printed its 9 setup and 6 hold
  paths and still ended in ``FLAT TIMING FAIL func SS: 6 figures missed``
  with a failing exit status, so the printed paths hide no failure.
- An SDC without clocks (``tests/cases/flat_timing_no_clock.sdc``). Setup
  and hold, whose test is unchanged, read as passing at a worst slack of
  1e42 ps. The paths item fails (``0 paths and 0 slack lines
  in report_checks``), and so does the clock-arrival item (71,310
  flip-flops without a clock).
- Sequential libraries with the condition deleted. The run stopped before
  timing with ``condition found on 0 arcs of 10 ICG cells`` for the LVT and
  SLVT libraries.

Run P8
------

The own checks ran on the pair of run P8: the tile's sign-off run (files
of 2869350) and the top's first sign-off run of its layout (files of
c39e5c1), one after another on one core (``taskset -c 14``,
``CHECK_THREADS=1``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass: the tile's four chains of 973 flip-flops and the top's
       sixteen core_clk chains of 4,453 or 4,454 and its cfg_clk chain of
       55 shift exactly their length
   * - ``make four-state``
     - pass on the RTL and on both synthesized netlists
   * - ``make targets``
     - 14 of 14 pass (tile utilization 58.5%, IR drop 1.66% VDD and
       1.70% VSS summed over both levels, register fanout at most 18,
       latency 19 under gate simulation on all four netlists)
   * - ``make flat-timing``, func SS
     - setup +21.7 ps, hold +1.3 ps, insertion 517.3 ps (limit 595),
       core_clk spread 110.8 ps over 71,255 flip-flops (limit 100, miss)
   * - ``make flat-timing``, func FF
     - setup +274.1 ps, hold -10.9 ps (miss), insertion 381.8 ps, spread
       88.6 ps
   * - ``make flat-timing``, shift
     - every flip-flop has a clock arrival, the tile's gated ones
       included; setup +468.1 ps at SS, the same hold and spread as func

Run P9
------

The flat timing ran again on run P9 (the top's sign-off run of the files
of 4d4c945, with the tile's recorded run of P8), 2 threads a run on CPUs
10 to 14. The spread line now names its earliest and latest flip-flop::

    FLAT TIMING FAIL setup func SS: worst slack -391.9 ps (at least 0)
    FLAT TIMING PASS spread core_clk SS: 99.8 ps over 71255 flip-flops of both levels (at most 100), from u_exchange.destination[651]_reg/CLK at 412.1 ps to g_tile[9].u_tile/u_coarse.sample_q[53]_reg/CLK at 511.9 ps
    FLAT TIMING FAIL hold func FF: worst slack -2.7 ps (at least 0)
    FLAT TIMING PASS spread core_clk FF: 85.4 ps over 71255 flip-flops of both levels (at most 100), from u_exchange.destination[445]_reg/CLK at 290.8 ps to g_tile[9].u_tile/u_coarse.sample_q[53]_reg/CLK at 376.3 ps

.. list-table::
   :header-rows: 1

   * - ``make flat-timing``
     - result
   * - func SS
     - setup -391.9 ps (miss, ``port_data[731]`` to tile 7's
       ``sample_q[51]``, the path that the top's sign-off misses), hold
       +21.3 ps, insertion 511.9 ps, spread 99.8 ps
   * - func FF
     - setup +15.8 ps, hold -2.7 ps (miss), insertion 376.3 ps, spread
       85.4 ps
   * - shift
     - setup +475.5 ps at SS and +626.7 ps at FF, hold -2.7 ps at FF
       (miss)
   * - ``make scan-shift``
     - pass: the tile's four chains of 973 flip-flops, the top's sixteen
       core_clk chains of 4,453 or 4,454 and its cfg_clk chain of 55 shift
       exactly their length on P9's final netlists
   * - ``make targets``
     - 14 of 14 pass (IR drop 1.66% VDD and 1.70% VSS summed over both
       levels, register fanout at most 18, latency 19 under gate
       simulation on all four netlists)

The hold miss runs from ``u_exchange.destination[1482]`` through the
tile's five hold buffers to ``u_fine.xin_q[42]`` in tile 9. The top's
sign-off, which times the tile by its Liberty view, meets hold on every
path, so this is the margin that flat timing finds inside a block and the
view does not carry. The spread over both levels meets its limit at both
corners, by 0.2 ps at SS, since the second ECO round moved the earliest
port registers about 14 ps later.

Run P12
-------

The own checks ran on run P12, the top after its third and fourth routed
ECO rounds (``make flat-timing`` on the parasitics of the top's sign-off run
P12-S on the files of c55b0c7 and of the tile's recorded run of P8, 2
threads a run on CPUs 12 to 14; ``make scan-shift`` on P12's final
netlists)::

    FLAT TIMING PASS setup func SS: worst slack 21.7 ps (at least 0)
    FLAT TIMING FAIL spread core_clk SS: 102.3 ps over 71255 flip-flops of both levels (at most 100), from u_exchange.destination[651]_reg/CLK at 412.2 ps to g_tile[9].u_tile/u_coarse.sample_q[53]_reg/CLK at 514.5 ps
    FLAT TIMING PASS hold func FF: worst slack 1.5 ps (at least 0)
    FLAT TIMING PASS spread core_clk FF: 87.8 ps over 71255 flip-flops of both levels (at most 100), from u_exchange.destination[445]_reg/CLK at 290.8 ps to g_tile[9].u_tile/u_coarse.sample_q[53]_reg/CLK at 378.6 ps

.. list-table::
   :header-rows: 1

   * - ``make flat-timing``
     - result
   * - func SS
     - setup +21.7 ps (inside the tiles, ``u_power.level_re`` to
       ``power[63]``), hold +21.3 ps, insertion 514.5 ps, spread 102.3 ps
       (miss)
   * - func FF
     - setup +279.2 ps, hold +1.5 ps (tile 2's ``u_rotator.xout_data[28]``
       to ``u_exchange.source[348]``), insertion 378.6 ps, spread 87.8 ps
   * - shift
     - setup +473.4 ps at SS and +625.6 ps at FF, hold +21.3 ps at SS and
       +1.5 ps at FF, spread 102.3 ps at SS (miss)
   * - ``make scan-shift``
     - pass: every chain of both levels shifts exactly its length on P12's
       final netlists
   * - ``make four-state``
     - pass on the RTL and the synthesized netlists (run on the build of
       run P13, whose RTL and synthesis are those of P12)
   * - ``make targets``
     - 14 of 14 pass (IR drop 1.66% VDD and 1.70% VSS summed over both
       levels, register fanout at most 18, latency 19 under gate
       simulation on all four netlists, tile utilization 58.5%)

The setup path that missed by 391.9 ps on run P9 and hold into tile 9 both
pass. The spread over both levels misses at SS by 2.3 ps: the earliest
port register is where it was on run P9, and tile 9's latest flip-flop came
2.6 ps later. The rounds do not route clock nets again, and the cause of
that change was not traced.

Run P15
-------

The own checks ran on run P15, the top after its fifth routed ECO round
(``make flat-timing`` on the parasitics of the top's sign-off run P15-S on
the files of 00ec403 and of the tile's recorded run of P8, 3 threads a run
on CPUs 12 to 14, beside a clean-checkout build; ``make scan-shift``,
``make four-state`` and ``make targets`` on P15's final netlists and
databases)::

    FLAT TIMING PASS spread core_clk SS: 99.0 ps over 71255 flip-flops of both levels (at most 100), from u_input_stage.port_data[88]_reg/CLK at 415.5 ps to g_tile[9].u_tile/u_coarse.sample_q[53]_reg/CLK at 514.5 ps
    FLAT TIMING PASS func SS
    FLAT TIMING PASS func FF
    FLAT TIMING PASS shift SS
    FLAT TIMING PASS shift FF
    SCAN SHIFT PASS fbf_top: every chain at stage final
    FOUR STATE PASS synth
    TARGETS PASS: 14 targets

.. list-table::
   :header-rows: 1

   * - ``make flat-timing``
     - result
   * - func SS
     - setup +21.7 ps, hold +21.3 ps, insertion 514.5 ps, spread 99.0 ps
   * - func FF
     - setup +279.2 ps, hold +1.5 ps, insertion 378.6 ps, spread 87.8 ps
   * - shift
     - setup +473.4 ps at SS and +625.6 ps at FF, hold +21.3 ps at SS and
       +1.5 ps at FF, spread 99.0 ps at SS and 87.8 ps at FF
   * - ``make scan-shift``
     - pass: every chain of both levels shifts exactly its length (973
       flip-flops in each tile chain; 4,453 or 4,454 in chains 0 to 15 of
       the top, 55 in chain 16)
   * - ``make four-state``
     - pass on the RTL and the synthesized netlists
   * - ``make targets``
     - 14 of 14 pass (IR drop 1.66% VDD and 1.70% VSS summed over both
       levels, register fanout at most 18 at either level, latency 19 under
       gate simulation on all four netlists, tile utilization 58.5%)

The skew over both levels passes by 1.0 ps. Its earliest register is now
a port register of the input stage, whose arrival the second ECO round set
for the port budgets, and its latest is tile 9's ``sample_q[53]``, as on
P12. The bad-input runs (``make own-checks`` with its ``*-fails`` targets)
were not repeated on P15.

Judged against the pending list
-------------------------------

``make signoff`` runs the four checks side by side (``make
own-checks-judged``), each logged with its exit status under
``build/checks/own``, and ``scripts/own_pending.py`` judges them against
the rows of ``tb/pending`` keyed ``own:CHECK:ITEM``. A line ``... FAIL
ITEM: text`` of check CHECK is the item ``own:CHECK:ITEM``, spaces written
as ``/``. The verdict fails on a failed item without a row, a row with
nothing failed under it, a check without its log or status, or a check
that exited non-zero without a FAIL line; it is open when every failed
item has a row. ``make own-pending-fails`` (in CI) runs it on the bad
inputs of ``tests/cases/own_pending`` and requires each failure; a copy of
the judge that never failed was seen to fail that target.

On P23-R (files of commit 1b06d3f, 4 threads a check)::

    open  own:flat-timing:setup/func/SS  FLAT TIMING FAIL setup func SS: worst slack -389.3 ps (at least 0)  [open: ...]
    open  own:flat-timing:func/SS  FLAT TIMING FAIL func SS: 1 figures missed  [open: ...]
    OWN CHECKS OPEN: 2 failed items, each with a row in tb/pending; checks: flat-timing scan-shift four-state targets

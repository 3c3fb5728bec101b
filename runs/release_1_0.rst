Release 1.0
===========

Release 1.0 of Iapetus-FBF is commit 00ec403: the tile of run P8 and the
top of run P15, both signed off. It was built and judged in one piece from
a clean clone of that commit, with no build folder, by::

    make signoff CPUS=0-11 THREADS=12 SIGNOFF_CPUS=8-11 TILE_SIGNOFF_JOBS=4 \
      SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

in an empty environment (``env -i`` with only ``PATH`` and an empty
``HOME``), on CPUs 0 to 11 of the build machine, beside other work on CPUs
12 to 14. ``make signoff`` returned 0 after 13,987 s (3 h 53 min). The
commits after 00ec403 change only documents and records.

Verdicts
--------

``signoff run signoff/fbf_tile.toml --release`` (4 jobs, beside the top's
flow)::

    figures: bench_beams_per_cycle=128 bench_latency_cycles=19 bench_cycles=6376 synth_cells=26628 die_area_um2=7842.9 core_area_um2=7465 cell_area_um2=4331.5 wire_length_um=1.107e+05 power_mw=11.895 period_ns=1 setup_slack_ns=0.021692 hold_slack_ns=0.004868 timed_endpoints=15976 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fbf_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

``signoff run signoff/fbf_top.toml --release`` (12 jobs)::

    figures: bench_beams_per_cycle=128 bench_latency_cycles=19 bench_cycles=6376 synth_cells=23254 die_area_um2=1.7664e+05 core_area_um2=1.7476e+05 cell_area_um2=6095.1 wire_length_um=1.3031e+06 power_mw=241.45 period_ns=1 setup_slack_ns=0.076111 hold_slack_ns=0.008108 timed_endpoints=44521 exceptions=20 excepted_endpoints=108 max_delays_ns=1
    SIGNOFF PASS fbf_top: 31 passed; not applicable: frozen, antenna, faults

Both runs passed ``rebuilt`` (the committed LEF and Liberty files at SS and
FF of each level equal the ones just built byte for byte) and ``record``. The record check compared
the figures with ``runs/signoff.csv`` as committed in 00ec403, which then
held the tile's recorded run of P8 and the top's of P12 (P12-S); every
figure lay within 2% of them. The recorded run of the same files, P15-S
(``--record`` in the working build), wrote the top's figures that
``runs/signoff.csv`` holds now, and the release run's figures line equals
P15-S's.

Own checks
----------

``make -k -j 4 flat-timing scan-shift four-state targets`` at the end of
the same ``make signoff``, on the release run's layouts and parasitics::

    FLAT TIMING PASS setup func SS: worst slack 21.7 ps (at least 0)
    FLAT TIMING PASS spread core_clk SS: 99.0 ps over 71255 flip-flops of both levels (at most 100), from u_input_stage.port_data[88]_reg/CLK at 415.5 ps to g_tile[9].u_tile/u_coarse.sample_q[53]_reg/CLK at 514.5 ps
    FLAT TIMING PASS func SS
    FLAT TIMING PASS hold func FF: worst slack 1.5 ps (at least 0)
    FLAT TIMING PASS func FF
    FLAT TIMING PASS shift SS
    FLAT TIMING PASS shift FF
    SCAN SHIFT PASS fbf_tile: every chain at stage final
    SCAN SHIFT PASS fbf_top: every chain at stage final
    FOUR STATE PASS rtl
    FOUR STATE PASS synth
    TARGETS PASS: 14 targets

No line of the run's log or of the two sign-off logs reads FAIL. The bad-input runs of the own checks
(the ``*-fails`` targets) are not part of ``make signoff`` and were not run
in the release build.

Times
-----

Wall-clock times of the run, from the build's files.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - start (clean flow folders)
     - 15:06
     -
   * - tile to final database
     - 15:19
     - 13 min
   * - tile sign-off, ``--release``, beside the top's flow
     - 15:47
     - 28 min
   * - top from synthesis to the hand-off views (global route 15:43, detailed route 16:06, ECO rounds 1 to 5 at 16:37, 17:04, 17:29, 17:48 and 18:04)
     - 18:12
     - 2 h 53 min
   * - top sign-off, ``--release``
     - 18:46
     - 34 min
   * - own checks
     - 18:59
     - 13 min

Reproduction
------------

The release build's databases equal the working build's byte for byte:
the tile's ``final.odb`` and the top's ``grt.odb``, ``route.odb``,
``eco.odb`` and each ECO round's repair and routed databases through
``eco5.odb`` and ``final.odb``. The working build's fifth-round repair
stage was run at 4 threads and the release build's at 12. The top's GDS
files have the same size and differ in 840 bytes, all of them inside the
date fields of the library and structure headers (140 records). The
top's hand-off LEF and Liberty files at SS and FF equal the committed
views byte for byte.

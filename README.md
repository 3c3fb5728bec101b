# Iapetus-FBF

Iapetus-FBF is a 256-element imaging beamformer for a radio telescope
station. It forms 256 beams from a 16 x 16 antenna grid by a two-stage
spatial FFT, squares them and integrates each channel's burst into a
256-power image. The design is one hard macro on ASAP7 at 1.0 GHz: sixteen
hardened tiles (`fbf_tile`) under a top (`fbf_top`) that distributes the
samples, exchanges the sub-beams all-to-all, drains the image and holds the
configuration ring.

<img src="runs/fbf_top_route.png" width="420" alt="fbf_top routed, run P15">

## Status

Figures below come from the runs named: the tile of run P8 (files of
commit 2869350), the top of run P15 (run P9's routed top through the
third, fourth and fifth routed ECO rounds; sign-off P15-S on the files of
commit 00ec403), the release run of commit 00ec403, the release 1.0.1
sign-off runs on the views of commit 7945a57, the planned flow's run
P18 (files of commit 26458f5, not main's default flow), and for the ring's
handshakes the function runs of commit 2a7dde9, the tile's rebuild P8-R
(files of commit 1cab490), the top's run P19 (files of commit e4f94fb),
runs P21 and P22 (files of commits 4a2ee96 to 8b29413), run P23 and its
sign-off P23-S (files of commit d941f9c), run P24 (files of commit
6e966aa) and runs P25 to P29 (files of commits 36a022f and 959a2a3).
`runs/runs.rst` lists every run, `runs/top_closure.rst` records the closure
of the top, `runs/top_plan.rst` the planned flow and
`runs/ring_handshakes.rst` the ring's change.

- **The configuration ring's handshakes changed after a reset of one
  domain (commit 2a7dde9), and the top is laid out for it but not signed
  off.** The core now takes only a setting request that rose after its
  release, the status transfer runs through a core reset, and the core
  drops its status request while the ring side is in reset. The
  `reset_core` and `reset_cfg` runs gained steps that fail on the previous
  RTL and pass on this one; `signoff run --only
  lock,design,bench,coverage,mutants` passes on the top (100% lines and
  branches, mutants 30 of 30 and 18 of 20). The tile does not hold the
  ring: rebuilt (P8-R), its views equal the committed ones and `signoff
  run` gave `SIGNOFF PASS fbf_tile: 29 passed`. The changed netlist's
  global placement piles cells at the channel crossings, and the global
  route there detours the clock trunk (P19, P20, P22). P23, release 1.0's
  placement, tree and routes (P21) followed by the planned flow's two
  routed rounds, is the first top with the changed ring to reach GDS. Its
  sign-off P23-S ended `SIGNOFF FAIL fbf_top (not signed off): 28 passed;
  failed: slack, electrical`: 231 pins over the slew limit and 8 over the
  capacitance limit at SS, and setup -285.5 ps at SS on 2 endpoints. Hold
  (+2.4 ps), DRC (370 of the die's 1,849 windows), LVS, IR drop, the
  clocks and the gate simulation (latency 19) passed. The violators lie on 162 nets, 78 of them routed
  over twice their cells' span plus 40 um, most only since the rounds'
  incremental global routes, and 84 long nets of the placement's buffers
  that the planned rounds never split. A third routed stage that routes
  the detoured nets again and splits the long nets (commit 6e966aa) runs
  with `TOP_FIX=1`; on P23 (run P24) its global route without congestion
  passes crowded the channel crossings, and its detailed route failed with
  430 violations. With `TOP_FIX=1` the flow now places that stage's split
  buffers again in signal order (they had zigzagged: one path crossed 600
  um of wire for 207 um between its ends) and routes every signal net but
  the clock's again, globally with layer adjustments of 0.10 in place of
  0.25, then in detail. On P24's placement (run P28) the global route had
  no overflow, the detailed route ended clean, and the flow's own timing
  on the extraction reads setup +57.1 ps at SS and hold -1.5 ps at FF, but
  174 pins over the slew limit at SS. Sign-off's slack, electrical and
  clocks groups alone on P28 (`--only`, so no sign-off) agree: setup
  +57.6 ps, hold -1.5 ps at FF on one scan endpoint, 173 pins over slew
  and one over capacitance at SS, clocks passed. Splitting
  those nets and routing everything again (P29) moved the detours to other
  nets (166 pins, setup -5.1 ps at SS). The global
  router counts the routed wires as blocked tracks, so the channel
  crossings are full: the routed repairs tried on the same design (guide
  boxes, buffering long nets again, sizing drivers up: P25-G to P27)
  detoured, overflowed or fell short (`runs/ring_handshakes.rst`, Top,
  runs P25 to P29). Main's default top flow therefore still ends with the
  two rounds and rebuilds P23 (with `THREADS=10` through the detailed route
  and 12 for the rounds, the counts that P21 and P23 ran at). The top that is signed off and in `views/` is
  therefore still release 1.0's P15, built from the ring before the
  change; the top's sign-off, flat timing, own checks and views for the
  current RTL are open (`runs/ring_handshakes.rst`). The scan enable
  comments of both functional SDCs now say that no signed-off mode times
  `scan_en` (commit 1cab490).

- **Release 1.0.1 (commit 2e9a380) hands off the same layouts with
  corrected views.** The Liberty models' clock tree paths now lie within
  the arrivals at the port registers at each corner (the model writer had
  given the top a minimum above its maximum at FF), both LEF files declare
  `SYMMETRY X Y`, and each level hands off one SPEF. `signoff run --release` gave
  `SIGNOFF PASS fbf_tile: 29 passed` and `SIGNOFF PASS fbf_top: 31 passed`
  on the new views, with figures equal to release 1.0's, and `make
  readback` reads both levels clean in R0 and mirrored
  (`runs/release_1_0_1.rst`).

- **The planned top flow of release 1.1 has its first full layout, P18.**
  Main builds release 1.0's placement, tree and routes, then the planned
  flow's two routed rounds (`TOP_ECO=plan`, with `TOP_FIX=1` a third routed
  stage);
  `make signoff` at this commit has not been run to its end with that
  flow (above). P19, the
  planned flow's first run from synthesis, is described above. `make TOP_FLOW=1.1
  TOP_BUILD=...` (`flow/fbf_top/plan.tcl`, `doc/plan.rst`) places the
  top's long nets by a rule derived from M6 and M7, repairs slew once more
  on the global route, centres the clock on the routed extraction and
  needs two routed ECO rounds where release 1.0 needed five. On P18 flat
  timing reads a core_clk spread of 83.8 ps at SS (plan 90, release 1.0
  99.0), and its sign-off of every group but `rebuilt` and `record`
  (P18-S, two runs) passed 29 groups with none failed: setup +121.6 ps at
  SS, hold +4.3 ps at FF, DRC and LVS clean. Every scan chain flushes and
  `scripts/targets.tcl` passes its 14 targets on P18. P18
  was built from the ring before its change, so its views are not
  handed off (`runs/top_plan.rst`).
- **Release 1.0 is commit 00ec403, and both levels are signed off.** A
  clean clone of that commit ran `make signoff SIGNOFF_FLAGS=--release` in
  one piece (3 h 53 min on 12 threads): `SIGNOFF PASS fbf_tile: 29
  passed` and `SIGNOFF PASS fbf_top: 31 passed`, and every own check
  passed (flat timing in both modes at SS and FF, scan shift, four-state,
  14 of 14 targets). `runs/release_1_0.rst` gives its verdicts, own-check
  lines and times. The commits after 00ec403 change only documents and
  records.
- fbf_tile: `signoff run signoff/fbf_tile.toml --record` on run P8 gave
  `SIGNOFF PASS` at the 58% outline (88.56 um die, 86.4 um core), with
  setup +21.7 ps at SS and hold +4.9 ps at FF; the release run rebuilt it
  with the same figures.
- fbf_top: `signoff run signoff/fbf_top.toml --record` on run P15 (files of
  commit 00ec403, P15-S) gave `SIGNOFF PASS fbf_top: 30 passed`: setup
  +76.1 ps at SS, hold +8.1 ps at FF, no pin over the slew, capacitance or
  fanout limits, IR drop 1.50% VDD and 1.56% VSS, DRC and LVS clean. The
  release run's figures equal P15-S's. `tb/pending` is empty.
- The own checks on run P15: `make flat-timing` on the parasitics of the
  sign-off runs passes in both modes at SS and FF (setup +21.7 ps at SS,
  hold +1.5 ps at FF, core_clk skew over both levels 99.0 ps at SS and
  87.8 ps at FF against 100, so 1.0 ps inside the limit). `make
  scan-shift` (17 chains of the top, 4 of the tile), `make four-state`
  (RTL and synthesized netlists) and `make targets` (14 of 14) pass.
- The release build's databases equal the working build's byte for byte
  through the top's `final.odb`, and its hand-off LEF and Liberty files
  equal the committed views.

| target | limit | fbf_tile (run P8) | fbf_top (run P15) | source |
|---|---|---|---|---|
| core_clk setup slack, SS | 1.0 ns, >= 0 | +21.7 ps | +76.1 ps | sign-off runs |
| hold slack | >= 0 | +4.9 ps (FF) | +8.1 ps (FF), +17.0 ps (TT); flat +1.5 ps at FF | sign-off runs; flat timing |
| latency, sample to accumulator | 21 cycles, frozen at 19 | 19 on RTL, synthesized and routed netlists | 19 on RTL, synthesized and routed netlists | bench `latency` run; gate simulation in each sign-off run |
| throughput | 128 beams a cycle | 128 | 128 | bench `workload` run |
| clock insertion, port to tile flip-flop | 595 ps | 186.1 ps from the tile pin | 514.5 ps at SS | tile sign-off; flat timing |
| skew | 100 ps | 32.9 ps | 99.0 ps over both levels at SS, 87.8 ps at FF; port registers 38.4 ps from the mean at SS (limit 50) | tile sign-off; flat timing; top sign-off |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | 0.16% | 1.50% VDD, 1.56% VSS; 1.66% and 1.70% summed with the tile | sign-off runs; `make targets` |
| fanout, slew, capacitance | 24 sinks, Liberty limits | met; largest register fanout 18 | met; largest register fanout 18 | sign-off electrical; `make targets` on the routed databases (P8, P15) |
| tile utilization | 58% +/- 2%, square | 58.5%, 88.56 um square | | tile sign-off; `make targets` |
| die area | tile 7,600 to 8,140 um2, top at most 182,300 um2 | 7,842.9 um2 | 176,642 um2 (420.288 um square) | sign-off goals |
| cells | tile 56,000, top 34,000 | 26,628 | 23,254 | synthesis of the frozen RTL |
| DRC, LVS | clean | clean | clean | sign-off runs |

RTL freeze is declared with the RTL of commit 07d4157. After it, commit
2a7dde9 changed only `rtl/config_ring.sv`, to mend the ring's handshakes
after a reset of one domain; the top column above is P15, laid out before
that change. Hand-off views of
both levels are in `views/` (LEF, Liberty at SS and FF and the clock
arrival reports, written by `make handoff` for release 1.0.1: the tile's
from run P8, the top's from run P15), and each level's sign-off compares
them with the views just built;
`doc/integration.rst` gives the block's integration notes and
`runs/register_copies.rst` the register copies.

## Release 1.0

Release 1.0 is commit 00ec403. `make signoff SIGNOFF_FLAGS=--release` on
a clean clone of it built both levels to GDS, hand-off views and sign-off,
and ran the own checks, in 13,987 s; both levels gave `SIGNOFF PASS` and
every own check passed. Its deliverables are built by make from that
commit: `build/handoff/fbf_tile` and `build/handoff/fbf_top` (GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supplies, SPEF, the
SDC of each mode); the LEF and the SS and FF Liberty files of both levels
are committed in `views/`. The release record is `runs/release_1_0.rst`,
and the integration notes are `doc/integration.rst`.

## Release 1.0.1

Release 1.0.1 is commit 2e9a380 (tag `release-1.0.1`). It keeps the
layouts of release 1.0 and corrects how the views
are written and checked. Each Liberty model's clock tree path is written
from the un-derated arrivals at the registers that the level's ports meet,
because OpenSTA's model writer mixed a tile's clock pin with the top's
registers (`tests/cases/clock_tree_model.tcl`, `make clock-tree-case`).
Both LEF files declare `SYMMETRY X Y`. The hand-off writes one SPEF a
level, named for no corner, since the platform has one set of extraction
rules. `make readback` reads both levels, places each in R0 and mirrored,
and stops on a missing symmetry or a clock tree path outside the port
registers' arrivals; `make readback-fails` gives it eight bad inputs. The
tile's pictures and the top's congestion map were drawn again from the
released layouts. Both levels' `signoff run --release` passed on the new
views. The record is `runs/release_1_0_1.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, `tb/pending` |
| `model/` | bit-exact reference model and its self-check |
| `tests/cases/` | inputs that the project writes for its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one folder a level, shared steps in `flow/lib` |
| `scripts/` | own checks: floorplan, constraints, flat timing, scan shift, four-state, targets, CI |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interfaces, review table, verification |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and
KLayout, the ASAP7 platform of OpenROAD-flow-scripts at
`/opt/orfs/flow/platforms/asap7`, Python 3 with NumPy, and `signoff`, the
sign-off command installed on the build machine. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Building

    make tile top        # both levels to GDS and timing views
    make handoff views   # hand-off views of both levels, and the committed copies in views/
    make readback        # views/ read back as chip integration would
    make own-checks      # flat timing, scan shift, four-state and targets, each with its bad-input run
    make signoff         # every level from a clean checkout to GDS, sign-off and own checks

`build/` holds every result and is never committed.

## Test command

    make ci

It runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile through global
placement with the floorplan and constraint checks, `signoff run --early`
on the placed tile and the synthesized top, and the read-back of the
committed views with its bad inputs and the clock tree path case. It took
21.1 minutes on 3 cores from a clean clone of commit 2e9a380, the commit
of release 1.0.1, 15.5 minutes on 6 cores from clean clones of commits
80676d5 and 5b81390, 15.9 minutes on 9 cores (CPUs 6 to 14) from a
clean clone of commit d6b17f0, with the changed ring, 17.7 minutes on 3
cores (CPUs 12 to 14, beside a top flow run) from a clean clone of commit
ce39a29, 20.3 minutes on the same 3 cores, beside a top flow run, from a
clean clone of commit 6e966aa, and 12.5 minutes on 9 cores (CPUs 0 to 8)
from a clean clone of commit 365c91d: 8 passed, 0 failed each time. The
later commits change documents and records.

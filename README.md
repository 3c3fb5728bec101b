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

- **The top with the current RTL is not signed off.** Commit 2a7dde9 mended
  the configuration ring's handshakes after a reset of one domain, and no
  layout of the top with that ring has passed sign-off. The last signed-off
  top is P15, built from the files of commit 00ec403 (release 1.0), with the
  views of release 1.0.1 (commit 2e9a380) in `views/`. P15's ring has three
  faults that the current RTL does not have:
  - A setting written while `core_rst_n` is asserted is not applied to the
    bursts of the first 120 or so cycles after the release. They are scaled
    and tagged with the setting of before the write, while the ring already
    reads back the new one with `loaded` at 1.
  - The status word keeps its value of before a core reset for as long as
    the reset lasts, so a read 16 or more `cfg_clk` cycles after the counts
    were cleared can still return the old counts.
  - After a `cfg_rst_n` pulse longer than the minimum, the first status
    word read can be one that the core loaded during the pulse, older than
    16 `cfg_clk` cycles.

  A host using P15 should write the setting only while both resets are
  released, and read the counts again 16 `cfg_clk` cycles after any reset.
- `make top` and `make signoff` build P23's recipe. Its sign-off (run
  P23-RS2 on P23-R, files of commit 1b06d3f) ended `SIGNOFF OPEN fbf_top
  (not signed off): 27 passed; open: slack, electrical, rebuilt, record`:
  setup -285.5 ps at SS and -82.9 ps at TT on the port register to tile
  path, 231, 159 and 125 pins over the slew limit at SS, TT and FF and 8
  over the capacitance limit at each corner, in both modes; hold (+2.4 ps
  at FF), DRC, LVS, IR drop (1.56%) and the clocks pass. Of the own checks,
  flat timing misses setup at SS (-389.3 ps on the same path); four-state,
  scan shift and targets pass. Each miss is a row of `tb/pending` with its
  figure, and `make signoff` judges the own checks against their `own:`
  rows (`scripts/own_pending.py`).
- The best measured top with the current RTL is P32 (`make top
  TOP_FIX=2`, files of commit 28ddfe0): P28's recipe, then a routed
  sizing round. In the flow's own timing on its extraction, setup is met
  at every corner (+54.9 ps at SS), hold is +0.5 ps at FF, and 24, 19 and
  17 pins are over the slew limit at SS, TT and FF (worst 419.6 ps against
  320 ps). Its sign-off run P32-S ended `SIGNOFF FAIL fbf_top (not signed
  off)`: setup (+54.5 ps at SS), hold (+0.5 ps), capacitance, DRC, LVS,
  IR drop and the clocks pass, and the slew limit fails at 24, 19 and 17
  pins (`runs/p32_signoff.txt`). The own checks were not run on it.
- The tile does not hold the ring. It is signed off on P8 (files of commit
  2869350); its latest rebuild, P8-R4 (files of commit 4314ef3), gave views
  equal to the committed ones and `SIGNOFF PASS fbf_tile: 29 passed`.
- With the current RTL, `signoff run --only lock,design,bench,coverage,mutants`
  passes on the top (100% lines and branches, mutants 30 of 30 and 18 of
  20). The `reset_core` and `reset_cfg` runs of the testbench fail on the
  RTL of before commit 2a7dde9 and pass on the current RTL.
- The layout runs with the changed ring (P19 to P32) and what each gave are
  in `runs/ring_handshakes.rst` and the run table `runs/runs.rst`.

The table gives the handed-off layouts, the tile of P8 and the top of P15,
whose ring is the one of before commit 2a7dde9. Release 1.0's sign-off runs
(commit 00ec403) and release 1.0.1's (views of commit 7945a57) gave
`SIGNOFF PASS fbf_tile: 29 passed` and `SIGNOFF PASS fbf_top: 31 passed`
with these figures, and every own check passed on them.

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
2a7dde9 changed only `rtl/config_ring.sv`. Hand-off views of both levels are
in `views/` (LEF, Liberty at SS and FF and the clock arrival reports,
written by `make handoff` for release 1.0.1 from P8 and P15), and each
level's sign-off compares them with the views just built.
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
    make signoff         # every level from a clean checkout to GDS, sign-off and own checks (judged against tb/pending)

`make top` ends with the planned flow's two routed rounds after release
1.0's placement, tree and routes (P23's recipe, with `THREADS=10` through
the detailed route and 12 for the rounds; P23-R, at 14 and 8, gave the
same figures). `TOP_ROUNDS=size` takes P31's
rounds instead. `TOP_FIX=1` adds the third and fourth routed stages of P28, `TOP_FIX=2`
those and the fifth, a routed sizing round (P32), and `TOP_FLOW=1.1 TOP_BUILD=DIR` builds the
planned flow of `doc/plan.rst` from synthesis in a folder of its own.
`make stage-timing STAGE=NAME` reports one stage's timing and electrical
checks from its extraction. `build/` holds every result and is never
committed.

## Test command

    make ci

It runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile through global
placement with the floorplan and constraint checks, `signoff run --early`
on the placed tile and the synthesized top, and the read-back of the
committed views with its bad inputs and the clock tree path case, and the
own checks' judge (`scripts/own_pending.py`) on its bad inputs. It expands
the platform's Liberty once before the jobs that read it. On a clean clone
of commit 7bf6325 it took about 15 minutes on 8 cores (CPUs 0 to 7) with
an empty HOME and gave `ci: 10 passed, 0 failed`.

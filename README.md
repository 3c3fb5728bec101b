# Iapetus-FBF

Iapetus-FBF is a 256-element imaging beamformer for a radio telescope
station. It forms 256 beams from a 16 x 16 antenna grid by a two-stage
spatial FFT, squares them and integrates each channel's burst into a
256-power image. The design is one hard macro on ASAP7 at 1.0 GHz: sixteen
hardened tiles (`fbf_tile`) under a top (`fbf_top`) that distributes the
samples, exchanges the sub-beams all-to-all, drains the image and holds the
configuration ring.

![fbf_top routed](runs/fbf_top_route.png)

## Status

The tile is signed off: `signoff run signoff/fbf_tile.toml` gave
`SIGNOFF PASS` on commit bad93c9 (recorded), and again from commit
03b7ef8's files on the same netlist and database with the GDS streamed
again. The top is
**not signed off**. It was rebuilt from the frozen RTL with a new clock tree
(a tree for each channel segment, balanced with delay buffers on placement
and on global-route parasitics), routed to GDS with no router violation, and
run through every sign-off check (`signoff run --record`, commit ddadfe6,
`runs/top_signoff.rst`): `SIGNOFF FAIL` with 25 checks passed, ir and clocks failed, slack and electrical open. Its misses are setup on three paths from
the input stage's burst markers to the tiles, hold at FF on 493 endpoints,
282 pins over the slew limit, one clock pin over 60 ps of slew at TT, a
static IR drop of 11.55% on VDD and 8.78% on VSS, and, in the project's own
flat timing, the spread of clock arrivals over both levels (124.9 ps at SS
against 100). Repair on global-route parasitics and
the routed ECO are off for the top (`runs/top_rebuild.rst`), which is where
these would be repaired. The figures of the top below come from that run
and from `make flat-timing` and `make targets` on it.

| target | limit | fbf_tile | fbf_top | source |
|---|---|---|---|---|
| core_clk at SS, setup slack | 1.0 ns, >= 0 | +21.0 ps | -150.3 ps on 3 endpoints (burst marker nets to the tiles); flat -284.2 ps | sign-off run; flat timing |
| hold slack, FF | >= 0 | +6.4 ps | -36.3 ps on 493 endpoints; flat -43.5 ps | sign-off run; flat timing |
| latency, sample to accumulator | 21 cycles, frozen at 19 | 19, RTL and both tile netlists | 19, RTL and both top netlists | bench `latency` run; gate simulation in each level's sign-off, read by `make targets` |
| throughput | 128 beams a cycle | 128 | 128 | bench `workload` run |
| clock insertion, port to tile flip-flop | 595 ps | 198.1 ps from the tile pin | 531.2 ps at SS | flat timing |
| skew | 100 ps | 31.8 ps | 124.9 ps over both levels at SS (miss) | tile sign-off run; flat timing |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | 0.14% VDD, 0.16% VSS | 11.55% VDD, 8.78% VSS (miss) | sign-off runs; sum per rail by `make targets` |
| SLVT share | 35% | 2.1% | 2.1% | `make targets` on the final databases |
| fanout, slew, capacitance | 24 sinks, Liberty limits | met | fanout met, 282 pins over slew at SS, 2 over capacitance | sign-off electrical |
| tile utilization | 58%, square | 52.8%, 92.88 um square (miss) | | `make targets` |
| top outline | near-square, channels at most 12 um | | 437.568 um square, 12 um channels | floorplan check |
| cells | tile 56,000, top 34,000 | 26,494 | 23,254 | synthesis of the frozen RTL |
| DRC, LVS | clean | clean | clean (DRC on 388 of 1,936 windows) | sign-off run |

Open items are listed in `tb/pending` with their figures. The run
records in `runs/` give each figure's run and commit.

The project's own checks on these results (`runs/own_checks.rst`):
`make scan-shift` and `make four-state` pass on both levels. `make targets`
misses 3 of 14 items: the tile's utilization and the IR drop of each rail.
`make flat-timing` misses in every run: setup -284.2 ps at func SS, hold
-18.8 ps at SS and -43.5 ps at FF, the core_clk spread over both levels
(124.9 ps at SS, 108.7 ps at FF), and in shift mode the 32,768 tile
flip-flops behind clock gates, to which OpenSTA passes no clock edge while
the gates' test enable is held at 1.

RTL freeze is declared with the RTL of commit 07d4157. Synthesized from it,
the tile has 26,494 cells and 3,631.6 um2, and the top's own logic 23,254
cells and 3,560.7 um2. The tile
grew 10% from its scan netlist to routing, so 58% utilization gives a
square tile core of 86.5 um a side (today 90.72 um).

`make signoff` (a clean rebuild of both levels, both sign-off runs and the
own checks) has not been run in one piece: its parts were run one by one on
the results named above.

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

    make tile top        # both levels through placement
    make signoff         # every level from a clean checkout to GDS, sign-off and own checks

`build/` holds every result and is never committed.

## Test command

    make ci

It runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile through global
placement with the floorplan and constraint checks, and `signoff run
--early` on the placed tile and the synthesized top. It took 13.8 minutes
on 15 cores from a clean clone of commit 6d56dbd: 7 passed, 0 failed.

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
`SIGNOFF PASS` on commit bad93c9. The top is **not signed off**. It is
routed to GDS with no router violation, but the layout was built from the RTL before the input stage change of
commit 07d4157, because a stale synthesis netlist was reused. Its hold
slack at FF is negative and the clock arrivals of its own flip-flops spread
far beyond the 100 ps skew budget (see `runs/top_route.rst`). Its figures
below come from `signoff run --only timing,layout` on the routed top of
commit c5736fc (`runs/top_signoff_partial.rst`), and the clock figures from
the flow's final stage. `make signoff`
rebuilds every level from a clean checkout and is the next run to make.

| target | limit | fbf_tile | fbf_top | source |
|---|---|---|---|---|
| core_clk at SS, setup slack | 1.0 ns, >= 0 | +21.0 ps | -63.4 ps on 7 port paths (fixed in the frozen RTL, not yet laid out) | sign-off run |
| hold slack, FF | >= 0 | +6.4 ps | -99.4 ps on 968 endpoints | sign-off run |
| latency, sample to accumulator | 21 cycles, frozen at 19 | 19, RTL and both tile netlists | 19, RTL; netlists not simulated yet | bench `latency` run, gate simulation in the tile's sign-off |
| throughput | 128 beams a cycle | 128 | 128 | bench `workload` run |
| clock insertion, port to tile flip-flop | 595 ps | 185 ps from the tile pin | tile pins 238.5 ps, top flip-flops up to 653.1 ps (miss) | tile sign-off run, top flow final stage; flat timing not run yet |
| skew | 100 ps | 31.8 ps | 414.6 ps (miss) | tile sign-off run, top flow final stage |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | 0.16% | not computed, 78 cells without supply | sign-off run |
| SLVT share | 35% | 1.6% | 1.6% | flow report |
| fanout, slew, capacitance | 24 sinks, Liberty limits | met | fanout met, 573 pins over slew, 1 over capacitance | sign-off electrical |
| tile utilization | 58%, square | 52.8%, 92.88 um square | | sign-off run |
| top outline | near-square, channels at most 12 um | | 437.568 um square, 12 um channels | floorplan check |
| cells | tile 56,000, top 34,000 | 26,494 | 23,254 | synthesis of the frozen RTL |
| DRC, LVS | clean | clean | router clean, decks not run yet | sign-off run |

Open items are listed in `tb/pending` with their figures. The run
records in `runs/` give each figure's run and commit.

RTL freeze is declared with the RTL of commit 07d4157. Synthesized from it,
the tile has 26,494 cells and 3,631.6 um2, and the top's own logic 23,254
cells and 3,560.7 um2. The tile
grew 10% from its scan netlist to routing, so 58% utilization gives a
square tile core of 86.5 um a side (today 90.72 um).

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
--early` on the placed tile and the synthesized top. It took 13.6 minutes
on 15 cores from a clean clone of commit 2bdd101.

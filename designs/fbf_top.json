{
  "top": "fbf_top",
  "files": [
    "rtl/fbf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/tile_control.sv",
    "rtl/coarse_dft.sv",
    "rtl/twiddle_rotator.sv",
    "rtl/fine_dft.sv",
    "rtl/beam_power.sv",
    "rtl/power_accumulator.sv",
    "rtl/fbf_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/input_stage.sv",
    "rtl/exchange.sv",
    "rtl/image_drain.sv",
    "rtl/config_ring.sv",
    "rtl/fbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fbf_top_tb",
    "files": ["tb/fbf_bench_pkg.sv", "tb/fbf_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_stimulus.hex", "tests/cases/model_expected.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=model",
      "+test=random +seed=3",
      "+test=lengths",
      "+test=extremes",
      "+test=ring",
      "+test=violations",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +seed=5",
      "+test=drain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbf_model.py",
  "macros": ["fbf_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/fbf_top/setup.tcl", "sdc": ["constraints/fbf_top.func.sdc"]},
  "goal": {"figure": "bench_beams_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

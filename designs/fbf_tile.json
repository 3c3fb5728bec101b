{
  "top": "fbf_tile",
  "files": [
    "rtl/fbf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_control.sv",
    "rtl/coarse_dft.sv",
    "rtl/twiddle_rotator.sv",
    "rtl/fine_dft.sv",
    "rtl/beam_power.sv",
    "rtl/power_accumulator.sv",
    "rtl/fbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fbf_top_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_sync.sv",
      "rtl/input_stage.sv",
      "rtl/exchange.sv",
      "rtl/image_drain.sv",
      "rtl/config_ring.sv",
      "rtl/fbf_top.sv",
      "tb/fbf_bench_pkg.sv",
      "tb/fbf_top_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
    ],
    "data": [
      "tests/cases/model_stimulus.hex",
      "tests/cases/model_expected.hex"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbf_tile/setup.tcl",
    "sdc": [
      "constraints/fbf_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

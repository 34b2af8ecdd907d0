{
  "top": "twa_tile",
  "files": [
    "rtl/twa_pkg.sv",
    "rtl/twa_clock_gate.sv",
    "rtl/twa_sram_w.sv",
    "rtl/twa_sram_s.sv",
    "rtl/twa_requant.sv",
    "rtl/twa_lane_csa.sv",
    "rtl/twa_lane_lzc.sv",
    "rtl/twa_lane_max.sv",
    "rtl/twa_lane_count.sv",
    "rtl/twa_lane.sv",
    "rtl/twa_gather.sv",
    "rtl/twa_fill.sv",
    "rtl/twa_wbuf.sv",
    "rtl/twa_tile_ctrl.sv",
    "rtl/twa_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_wr",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "twa_tile_tb",
    "files": [
      "model/twa_model_pkg.sv",
      "tb/twa_bench_pkg.sv",
      "tb/twa_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=random +seed=1",
      "+test=special +seed=1",
      "+test=groups +seed=1",
      "+test=bursts +seed=1",
      "+test=reset +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/twa_model_pkg.sv"
  ],
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twa_tile/setup.tcl",
    "sdc": [
      "constraints/twa_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

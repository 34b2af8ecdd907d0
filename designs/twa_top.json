{
  "top": "twa_top",
  "files": [
    "rtl/twa_pkg.sv",
    "rtl/twa_apb.sv",
    "rtl/twa_cdc.sv",
    "rtl/twa_clock_gate.sv",
    "rtl/twa_counter.sv",
    "rtl/twa_east.sv",
    "rtl/twa_fadd.sv",
    "rtl/twa_fill.sv",
    "rtl/twa_gather.sv",
    "rtl/twa_lane.sv",
    "rtl/twa_lane_count.sv",
    "rtl/twa_lane_csa.sv",
    "rtl/twa_lane_lzc.sv",
    "rtl/twa_lane_max.sv",
    "rtl/twa_reduce.sv",
    "rtl/twa_requant.sv",
    "rtl/twa_spine.sv",
    "rtl/twa_sram_s.sv",
    "rtl/twa_sram_w.sv",
    "rtl/twa_sync.sv",
    "rtl/twa_tile.sv",
    "rtl/twa_tile_ctrl.sv",
    "rtl/twa_top.sv",
    "rtl/twa_wbuf.sv",
    "rtl/twa_west.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twa_top_tb",
    "files": [
      "model/twa_model_pkg.sv",
      "tb/twa_bench_pkg.sv",
      "tb/twa_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=special +seed=1",
      "+test=groups +seed=1",
      "+test=bursts +seed=1",
      "+test=order_breaks +seed=1",
      "+test=holds +seed=1",
      "+test=core_reset +seed=1",
      "+test=apb +seed=1",
      "+test=apb_reset +seed=1",
      "+test=counters +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/twa_model_pkg.sv"
  ],
  "macros": [
    "twa_tile",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twa_top/setup.tcl",
    "sdc": [
      "constraints/twa_top.func.sdc"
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

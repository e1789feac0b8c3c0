{
  "top": "silene_gsr",
  "files": [
    "rtl/gsr_pkg.sv",
    "rtl/wrap/gsr_clock_gate.sv",
    "rtl/lane/lane_mult.sv",
    "rtl/lane/lane_exp.sv",
    "rtl/lane/lane_alpha.sv",
    "rtl/lane/lane_recip.sv",
    "rtl/lane/lane_pixstate.sv",
    "rtl/lane/lane_blend.sv",
    "rtl/lane/lane_grad.sv",
    "rtl/lane/lane_accum.sv",
    "rtl/lane/gsr_lane.sv",
    "rtl/wrap/gsr_sync.sv",
    "rtl/wrap/gsr_sram_256x128.sv",
    "rtl/top/gsr_reset_sync.sv",
    "rtl/top/gsr_axis_skid.sv",
    "rtl/top/gsr_regs.sv",
    "rtl/top/gsr_regport.sv",
    "rtl/top/gsr_seq.sv",
    "rtl/top/gsr_bcast.sv",
    "rtl/top/gsr_pixio.sv",
    "rtl/top/gsr_cache.sv",
    "rtl/top/gsr_reduce.sv",
    "rtl/top/silene_gsr.sv"
  ],
  "inc": [
    "rtl/lane"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "silene_gsr_tb",
    "files": [
      "tb/silene_gsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=precision",
      "+test=fields",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=groups +random_ready +input_gaps +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gsr_model.py",
  "macros": [
    "fakeram_256x128",
    "gsr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/silene_gsr.func.sdc"
    ]
  },
  "goal": {
    "figure": "item_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "gsr_lane",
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
    "rtl/lane/gsr_lane.sv"
  ],
  "inc": [
    "rtl/lane"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "silene_gsr_tb",
    "files": [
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
      "rtl/top/silene_gsr.sv",
      "tb/silene_gsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gsr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gsr_lane.func.sdc"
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

{
  "top": "crop",
  "files": [
    "build/eco1/rtl/crop_pkg.sv",
    "build/eco1/rtl/crop.sv",
    "build/eco1/rtl/crop_axi_regs.sv",
    "build/eco1/rtl/crop_blend_lane.sv",
    "build/eco1/rtl/crop_clock_gate.sv",
    "build/eco1/rtl/crop_control.sv",
    "build/eco1/rtl/crop_datapath.sv",
    "build/eco1/rtl/crop_flush.sv",
    "build/eco1/rtl/crop_input_queue.sv",
    "build/eco1/rtl/crop_issue.sv",
    "build/eco1/rtl/crop_lane_select.sv",
    "build/eco1/rtl/crop_load.sv",
    "build/eco1/rtl/crop_merge.sv",
    "build/eco1/rtl/crop_merge_pixel.sv",
    "build/eco1/rtl/crop_split.sv",
    "build/eco1/rtl/crop_split_pixel.sv",
    "build/eco1/rtl/crop_sram_256x64.sv",
    "build/eco1/rtl/crop_store_access.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "crop_tb",
    "files": [
      "build/eco1/tb/crop_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=pointer",
      "+test=reserved",
      "+test=fold",
      "+test=commands",
      "+test=states",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/model/crop_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/crop_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

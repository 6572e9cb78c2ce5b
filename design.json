{
  "top": "fde",
  "files": [
    "rtl/fde_sync.v",
    "rtl/fde_reset_sync.v",
    "rtl/fde_clock_gate.v",
    "rtl/fde_sram_512x32.v",
    "rtl/fde_integral.v",
    "rtl/fde_band_store.v",
    "rtl/fde_column_align.v",
    "rtl/fde_variance.v",
    "rtl/fde_lane.v",
    "rtl/fde_sequencer.v",
    "rtl/fde_classifier_store.v",
    "rtl/fde_results.v",
    "rtl/fde_regs.v",
    "rtl/fde.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=handshake_race",
      "+test=flat",
      "+test=edges",
      "+test=boundary",
      "+test=tall",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_classifier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Energy-Efficient, Fast FPGA Hardware Architecture for OpenCV-Compatible Object Detection"
    ]
  }
}

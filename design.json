{
  "top": "dpfe",
  "files": [
    "rtl/dpfe_pkg.sv",
    "rtl/dpfe_afout.sv",
    "rtl/dpfe_afout_read.sv",
    "rtl/dpfe_afout_write.sv",
    "rtl/dpfe_clock_gate.sv",
    "rtl/dpfe_combine.sv",
    "rtl/dpfe_corr.sv",
    "rtl/dpfe_corr_lanes.sv",
    "rtl/dpfe_corr_window.sv",
    "rtl/dpfe_gain.sv",
    "rtl/dpfe_gain_distance.sv",
    "rtl/dpfe_gain_fifo.sv",
    "rtl/dpfe_gain_lane.sv",
    "rtl/dpfe_gain_sequencer.sv",
    "rtl/dpfe_gain_sqrt.sv",
    "rtl/dpfe_packet.sv",
    "rtl/dpfe_reset_sync.sv",
    "rtl/dpfe_sram_256x128.sv",
    "rtl/dpfe_sram_256x256.sv",
    "rtl/dpfe_sram_256x64.sv",
    "rtl/dpfe_stats.sv",
    "rtl/dpfe_sync.sv",
    "rtl/dpfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "af_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "af_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpfe_tb",
    "files": [
      "tb/dpfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pix_reset",
      "+test=af_reset",
      "+test=packets",
      "+test=new_set",
      "+test=geometry",
      "+test=extremes",
      "+test=ready_gap",
      "+test=markers",
      "+test=readback_queue",
      "+test=zone_tail",
      "+test=record_enables"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of Adaptive Shading Correction System Supporting Multi-Resolution for Camera"
    ]
  }
}

{
  "top": "parakou_jc",
  "files": [
    "build/eco1/src/rtl/jc_sram.sv",
    "build/eco1/src/rtl/jc_clock_gate.sv",
    "build/eco1/src/rtl/jc_sync.sv",
    "build/eco1/src/rtl/jc_input.sv",
    "build/eco1/src/rtl/jc_window.sv",
    "build/eco1/src/rtl/jc_farrow.sv",
    "build/eco1/src/rtl/jc_lane.sv",
    "build/eco1/src/rtl/jc_phase.sv",
    "build/eco1/src/rtl/jc_delay_line.sv",
    "build/eco1/src/rtl/jc_ted.sv",
    "build/eco1/src/rtl/jc_config.sv",
    "build/eco1/src/rtl/jc_ring.sv",
    "build/eco1/src/rtl/parakou_jc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "parakou_jc_tb",
    "files": [
      "build/eco1/src/tb/parakou_jc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core+reset_capture",
      "+test=reset_ring",
      "+test=ring",
      "+test=blocks",
      "+test=delay",
      "+test=extremes",
      "+test=freeze_invalid",
      "+test=lanes",
      "+test=handshakes +ring_phase_ns=5.61",
      "+test=capture_update+status"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

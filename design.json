{
  "top": "gibbon_ske",
  "files": [
    "rtl/ske_pkg.sv",
    "rtl/ske_sync.sv",
    "rtl/ske_reset_mux.sv",
    "rtl/ske_clock_gate.sv",
    "rtl/ske_sram_sp256x32.sv",
    "rtl/ske_sram_1r1w128x64.sv",
    "rtl/ske_sram_sp256x64.sv",
    "rtl/ske_passthrough.sv",
    "rtl/ske_capture.sv",
    "rtl/ske_bank_array.sv",
    "rtl/ske_fft.sv",
    "rtl/ske_lane.sv",
    "rtl/ske_accumulate.sv",
    "rtl/ske_solver.sv",
    "rtl/ske_fit.sv",
    "rtl/ske_sequencer.sv",
    "rtl/ske_regs.sv",
    "rtl/gibbon_ske.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gibbon_ske_tb",
    "files": [
      "tb/gibbon_ske_ahb_checker.sv",
      "tb/gibbon_ske_monitor_checker.sv",
      "tb/gibbon_ske_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=results +names=frames_min,zero,tone,no_rotation,band_noise",
      "+test=results +names=level_step,full_scale,low_receive,tone_full",
      "+test=results +names=frames_max",
      "+test=drops",
      "+test=resets +reset=main",
      "+test=resets +reset=fabric",
      "+test=resets +reset=both",
      "+test=regs",
      "+test=results +names=band_50,band_65,band_80,band_90,band_pilot,band_floor,band_edge,band_strong",
      "+test=band",
      "+test=abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ske_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gibbon_ske_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_pair_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "seille_hfb",
  "files": [
    "rtl/hfb_pkg.sv",
    "rtl/hfb_clock_gate.sv",
    "rtl/hfb_sync.sv",
    "rtl/hfb_reset_sync.sv",
    "rtl/hfb_sram_256x64.sv",
    "rtl/hfb_sram_256x32.sv",
    "rtl/hfb_rf_128x64.sv",
    "rtl/hfb_band_capture.sv",
    "rtl/hfb_synthesis_lane.sv",
    "rtl/hfb_summation.sv",
    "rtl/hfb_stream_out.sv",
    "rtl/hfb_overrange.sv",
    "rtl/hfb_tap_bank.sv",
    "rtl/hfb_snapshot.sv",
    "rtl/hfb_correlator.sv",
    "rtl/hfb_lms.sv",
    "rtl/hfb_core_regs.sv",
    "rtl/hfb_cfg_port.sv",
    "rtl/hfb_clock_switch.sv",
    "rtl/seille_hfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "seille_hfb_tb",
    "files": [
      "model/hfb_model_pkg.sv",
      "tb/hfb_tb_pkg.sv",
      "tb/seille_hfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alt_rate",
      "+test=calibration",
      "+test=cal_meetings",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=rate_switch",
      "+test=registers",
      "+test=held_request",
      "+test=late_reload",
      "+test=scan",
      "+test=arith"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hfb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/full_span.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_samples_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

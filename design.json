{
  "top": "crombec_csi",
  "files": [
    "rtl/csi_pkg.sv",
    "rtl/csi_sram.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_ingest.sv",
    "rtl/csi_sequencer_fetch.sv",
    "rtl/csi_sequencer.sv",
    "rtl/csi_expand.sv",
    "rtl/csi_lane.sv",
    "rtl/csi_solver.sv",
    "rtl/csi_recip.sv",
    "rtl/csi_sinr_log.sv",
    "rtl/csi_sinr.sv",
    "rtl/csi_search.sv",
    "rtl/csi_report.sv",
    "rtl/crombec_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crombec_csi_tb",
    "files": [
      "tb/crombec_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small,config_during",
      "+test=backpressure +seed=1",
      "+test=config_errors,bit35_window",
      "+test=order_errors,reserved_beats",
      "+test=repeated,noise_zero,saturation",
      "+test=stall,reserved_stall",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=reserved_idle,reserved_reset",
      "+test=small +case=low_amplitudes",
      "+test=small +case=config_to_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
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
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

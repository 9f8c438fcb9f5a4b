{
  "top": "dulcimer_sic",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/dulcimer_sic.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_ingest.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_peak.sv",
    "rtl/sic_prs_gen.sv",
    "rtl/sic_quarter_wave.sv",
    "rtl/sic_reset.sv",
    "rtl/sic_residual_ram.sv",
    "rtl/sic_result.sv",
    "rtl/sic_ring.sv",
    "rtl/sic_seq.sv",
    "rtl/sic_sram_256x128.sv",
    "rtl/sic_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dulcimer_sic_tb",
    "files": [
      "tb/dulcimer_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=commit",
      "+test=m0",
      "+test=hazard",
      "+test=saturate",
      "+test=grid_errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring",
      "+test=notap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/dulcimer_sic.sdc"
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

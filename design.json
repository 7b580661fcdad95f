{
  "top": "brownbul_pse",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/brownbul_pse.sv",
    "rtl/pse_bank_ram.sv",
    "rtl/pse_bucket_hash.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_config.sv",
    "rtl/pse_ingress.sv",
    "rtl/pse_lookup.sv",
    "rtl/pse_parser.sv",
    "rtl/pse_punt.sv",
    "rtl/pse_punt_ram.sv",
    "rtl/pse_session.sv",
    "rtl/pse_state_ram.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_timebase.sv",
    "rtl/pse_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "tref_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brownbul_pse_tb",
    "files": [
      "tb/brownbul_pse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=punts",
      "+test=config",
      "+test=contention",
      "+test=timing",
      "+test=policer",
      "+test=core_reset",
      "+test=tref_reset",
      "+test=reset_sweep",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=timebase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pse_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

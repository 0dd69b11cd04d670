{
  "top": "wfu",
  "files": [
    "rtl/wfu_pkg.sv",
    "rtl/wfu.sv",
    "rtl/wfu_boundary_bank.sv",
    "rtl/wfu_boundary_xbar.sv",
    "rtl/wfu_clock_gate.sv",
    "rtl/wfu_commit.sv",
    "rtl/wfu_control.sv",
    "rtl/wfu_core_regs.sv",
    "rtl/wfu_defect_list.sv",
    "rtl/wfu_engine.sv",
    "rtl/wfu_extract.sv",
    "rtl/wfu_handshake.sv",
    "rtl/wfu_ingest.sv",
    "rtl/wfu_match_bank.sv",
    "rtl/wfu_matcher.sv",
    "rtl/wfu_record_writer.sv",
    "rtl/wfu_regs.sv",
    "rtl/wfu_reset_sync.sv",
    "rtl/wfu_row_fetch.sv",
    "rtl/wfu_sched.sv",
    "rtl/wfu_seed_fetch.sv",
    "rtl/wfu_sync.sv",
    "rtl/wfu_syndrome_bank.sv",
    "rtl/wfu_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wfu_tb",
    "files": [
      "tb/wfu_tb_if.sv",
      "model/wfu_model_pkg.sv",
      "tb/wfu_check_pkg.sv",
      "tb/wfu_stimulus_pkg.sv",
      "tb/wfu_model_selftest_pkg.sv",
      "tb/wfu_ahb_master_pkg.sv",
      "tb/wfu_env_pkg.sv",
      "tb/wfu_tests_pkg.sv",
      "tb/wfu_protocol_checks.sv",
      "tb/wfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=overflow",
      "+test=streams",
      "+test=tags",
      "+test=cor_random",
      "+test=cor_hold",
      "+test=ahb",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/wfu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wfu_compact.mk",
    "sdc": [
      "constraints/wfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rmc_top",
  "files": [
    "build/eco/rtl/rmc_pkg.sv",
    "build/eco/rtl/rmc_clock_gate.sv",
    "build/eco/rtl/rmc_reset_sync.sv",
    "build/eco/rtl/rmc_sram_256x64.sv",
    "build/eco/rtl/rmc_service_queue.sv",
    "build/eco/rtl/rmc_lookup.sv",
    "build/eco/rtl/rmc_miss_buffer.sv",
    "build/eco/rtl/rmc_bank.sv",
    "build/eco/rtl/rmc_ingress.sv",
    "build/eco/rtl/rmc_dispatch.sv",
    "build/eco/rtl/rmc_spine_row.sv",
    "build/eco/rtl/rmc_egress.sv",
    "build/eco/rtl/rmc_regs.sv",
    "build/eco/rtl/rmc_table_port.sv",
    "build/eco/rtl/rmc_update_port.sv",
    "build/eco/rtl/rmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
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
    "top": "rmc_tb",
    "files": [
      "build/eco/model/rmc_model_pkg.sv",
      "build/eco/tb/rmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=update_race",
      "+test=release_starve",
      "+test=invalidate_all",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=parity",
      "+test=update_burst",
      "+test=latency",
      "+test=workload",
      "+test=mixed +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/rmc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "rmc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "build/eco/constraints/rmc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

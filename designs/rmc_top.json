{
  "top": "rmc_top",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/rmc_clock_gate.sv",
    "rtl/rmc_reset_sync.sv",
    "rtl/rmc_sram_256x64.sv",
    "rtl/rmc_service_queue.sv",
    "rtl/rmc_lookup.sv",
    "rtl/rmc_miss_buffer.sv",
    "rtl/rmc_bank.sv",
    "rtl/rmc_ingress.sv",
    "rtl/rmc_dispatch.sv",
    "rtl/rmc_spine_row.sv",
    "rtl/rmc_egress.sv",
    "rtl/rmc_revision.sv",
    "rtl/rmc_regs.sv",
    "rtl/rmc_table_port.sv",
    "rtl/rmc_update_port.sv",
    "rtl/rmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "model/rmc_model_pkg.sv",
      "tb/rmc_tb.sv"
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
  "model": "model/rmc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "rmc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rmc_top.func.sdc"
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

{
  "top": "pte",
  "files": [
    "rtl/pte_pkg.sv",
    "rtl/pte_sync.sv",
    "rtl/pte_reset_sync.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_async_fifo.sv",
    "rtl/pte_ts_link.sv",
    "rtl/pte_ingest.sv",
    "rtl/pte_sram_window.sv",
    "rtl/pte_filter_window.sv",
    "rtl/pte_sram_state.sv",
    "rtl/pte_divider.sv",
    "rtl/pte_mean_divider.sv",
    "rtl/pte_combiner.sv",
    "rtl/pte_estimator.sv",
    "rtl/pte_line_phase.sv",
    "rtl/pte_dpll_channel.sv",
    "rtl/pte_dpll_bank.sv",
    "rtl/pte_sram_holdover.sv",
    "rtl/pte_holdover.sv",
    "rtl/pte_syn_link.sv",
    "rtl/pte_regs.sv",
    "rtl/pte_axi_slave.sv",
    "rtl/pte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "axi_clk",
      "period_ns": 2.1333,
      "target_ns": 2.1333
    },
    {
      "port": "ts_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "syn_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "syn_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pte_tb",
    "files": [
      "tb/pte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=estimator",
      "+test=dpll",
      "+test=holdover",
      "+test=idle",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_ts",
      "+test=reset_syn",
      "+test=select"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pte_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ts_accepted_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Compensation of Asymmetrical Latency for Ethernet Clock Synchronization"
    ]
  }
}

{
  "top": "aob",
  "files": [
    "rtl/aob_pkg.sv",
    "rtl/aob.sv",
    "rtl/aob_clock_gate.sv",
    "rtl/aob_completion.sv",
    "rtl/aob_ingress.sv",
    "rtl/aob_issue.sv",
    "rtl/aob_match.sv",
    "rtl/aob_order.sv",
    "rtl/aob_passthrough.sv",
    "rtl/aob_regs_ahb.sv",
    "rtl/aob_regs_core.sv",
    "rtl/aob_request_store.sv",
    "rtl/aob_reset_sync.sv",
    "rtl/aob_sram_128x64.sv",
    "rtl/aob_sram_256x128.sv",
    "rtl/aob_sram_256x32.sv",
    "rtl/aob_sram_256x64.sv",
    "rtl/aob_sync.sv",
    "rtl/aob_tag_table.sv",
    "rtl/aob_timeout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aob_tb",
    "files": [
      "tb/aob_ref.sv",
      "tb/aob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=chains",
      "+test=status",
      "+test=timeout",
      "+test=credits",
      "+test=full",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/aob_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aob.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

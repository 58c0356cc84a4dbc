{
  "top": "resolver",
  "files": [
    "rtl/resolver_pkg.sv",
    "rtl/resolver_clock_gate.sv",
    "rtl/resolver_sram_2048x39.sv",
    "rtl/resolver_sram_256x64.sv",
    "rtl/resolver_sram_256x256.sv",
    "rtl/resolver_regfile_32x46.sv",
    "rtl/resolver_ingress.sv",
    "rtl/resolver_session.sv",
    "rtl/resolver_lookup_queue.sv",
    "rtl/resolver_distributor.sv",
    "rtl/resolver_walker.sv",
    "rtl/resolver_bank_arbiter.sv",
    "rtl/resolver_adj_bank.sv",
    "rtl/resolver_completion_arbiter.sv",
    "rtl/resolver_walk_cluster.sv",
    "rtl/resolver_collector.sv",
    "rtl/resolver_rewrite.sv",
    "rtl/resolver_result_fifo.sv",
    "rtl/resolver_axi_slave.sv",
    "rtl/resolver_command_queue.sv",
    "rtl/resolver_update_engine.sv",
    "rtl/resolver_fence_counter.sv",
    "rtl/resolver_update.sv",
    "rtl/resolver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "aclk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "resolver_tb",
    "files": [
      "tb/resolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=resets +verilator+rand+reset+2",
      "+test=shared",
      "+test=deep",
      "+test=errors",
      "+test=fence",
      "+test=updates",
      "+test=nested",
      "+test=axi",
      "+test=priority"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/resolver_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/1g2/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walkers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

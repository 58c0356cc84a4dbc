{
  "top": "resolver",
  "files": [
    "build/resolver_rect/copy/rtl/resolver_pkg.sv",
    "build/resolver_rect/copy/rtl/resolver_clock_gate.sv",
    "build/resolver_rect/copy/rtl/resolver_sram_2048x39.sv",
    "build/resolver_rect/copy/rtl/resolver_sram_256x64.sv",
    "build/resolver_rect/copy/rtl/resolver_sram_256x256.sv",
    "build/resolver_rect/copy/rtl/resolver_regfile_32x46.sv",
    "build/resolver_rect/copy/rtl/resolver_ingress.sv",
    "build/resolver_rect/copy/rtl/resolver_session.sv",
    "build/resolver_rect/copy/rtl/resolver_lookup_queue.sv",
    "build/resolver_rect/copy/rtl/resolver_distributor.sv",
    "build/resolver_rect/copy/rtl/resolver_walker.sv",
    "build/resolver_rect/copy/rtl/resolver_bank_arbiter.sv",
    "build/resolver_rect/copy/rtl/resolver_adj_bank.sv",
    "build/resolver_rect/copy/rtl/resolver_completion_arbiter.sv",
    "build/resolver_rect/copy/rtl/resolver_walk_cluster.sv",
    "build/resolver_rect/copy/rtl/resolver_collector.sv",
    "build/resolver_rect/copy/rtl/resolver_rewrite.sv",
    "build/resolver_rect/copy/rtl/resolver_result_fifo.sv",
    "build/resolver_rect/copy/rtl/resolver_axi_slave.sv",
    "build/resolver_rect/copy/rtl/resolver_command_queue.sv",
    "build/resolver_rect/copy/rtl/resolver_update_engine.sv",
    "build/resolver_rect/copy/rtl/resolver_fence_counter.sv",
    "build/resolver_rect/copy/rtl/resolver_update.sv",
    "build/resolver_rect/copy/rtl/resolver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
      "build/resolver_rect/copy/tb/resolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/resolver_rect/copy/tests/cases"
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
      "+test=priority",
      "+test=readonly"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/resolver_rect/copy/model/resolver_model.py",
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
      "constraints/b0/func.sdc"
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

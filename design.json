{
  "top": "tau_top",
  "files": [
    "rtl/tau_pkg.sv",
    "rtl/bank_arith_pkg.sv",
    "rtl/bank_alu.sv",
    "rtl/bank_partition.sv",
    "rtl/bank_slice.sv",
    "rtl/clock_gate.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_minmax.sv",
    "rtl/fp32_unpack.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tau_adder.sv",
    "rtl/tau_combiner_match.sv",
    "rtl/tau_combiner_prefix.sv",
    "rtl/tau_counters.sv",
    "rtl/tau_dispatcher.sv",
    "rtl/tau_feedthrough.sv",
    "rtl/tau_regs.sv",
    "rtl/tau_regs_ahb.sv",
    "rtl/tau_req_input.sv",
    "rtl/tau_return_assembler.sv",
    "rtl/tau_return_queue.sv",
    "rtl/tau_tile_port.sv",
    "rtl/tau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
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
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tau_tb",
    "files": [
      "tb/tau_ref_pkg.sv",
      "tb/tau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ops",
      "+test=combine",
      "+test=conflict",
      "+test=tile",
      "+test=backpressure",
      "+test=review",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tau_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "bank_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/tau_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomics_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

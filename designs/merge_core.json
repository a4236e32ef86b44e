{
  "top": "merge_core",
  "files": [
    "rtl/common/neuse_pkg.sv",
    "rtl/common/cdc_handshake.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sync_cell.sv",
    "rtl/core/bank_ram.sv",
    "rtl/core/core_regs.sv",
    "rtl/core/fill_unit.sv",
    "rtl/core/loser_tree.sv",
    "rtl/core/output_assembler.sv",
    "rtl/core/run_parser.sv",
    "rtl/core/tie_resolver.sv",
    "rtl/core/tier_read_bus.sv",
    "rtl/core/merge_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "merge_core_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/merge_model.sv",
      "tb/merge_stimulus.sv",
      "tb/ring_agent.sv",
      "tb/merge_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_merge +seed=2",
      "+test=long_records +seed=3",
      "+test=run_errors +seed=4",
      "+test=tier_ties +seed=5",
      "+test=ones_prefix +seed=6",
      "+test=fill_bursts +seed=7",
      "+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ring_reset +seed=9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=compare_mode +seed=11",
      "+test=refill_tie +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/merge_core.func.sdc"]},
  "goal": {"figure": "bench_records_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "neuse_mrg",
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
    "rtl/core/merge_core.sv",
    "rtl/top/desc_ram.sv",
    "rtl/top/desc_store.sv",
    "rtl/top/fill_distributor.sv",
    "rtl/top/job_control.sv",
    "rtl/top/output_arbiter.sv",
    "rtl/top/prefetch_scheduler.sv",
    "rtl/top/stage_buffer.sv",
    "rtl/top/stage_ram.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/neuse_mrg.sv"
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
    "top": "neuse_mrg_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/merge_model.sv",
      "tb/merge_stimulus.sv",
      "tb/ring_agent.sv",
      "tb/neuse_mrg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_merge +seed=2",
      "+test=run_errors +seed=3",
      "+test=back_to_back +seed=4",
      "+test=core_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=start_sweep +seed=6",
      "+test=ring_reset +seed=7",
      "+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ties_long +seed=10",
      "+test=fill_bursts +seed=11",
      "+test=late_beats +seed=12",
      "+test=unwritten_runs +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_128x64", "fakeram7_256x256", "fakeregfile_128x64", "merge_core"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/neuse_mrg.func.sdc"]},
  "goal": {"figure": "bench_records_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

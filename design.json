{
  "top": "tsq",
  "files": [
    "rtl/tsq_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_ctx.sv",
    "rtl/sram_lane.sv",
    "rtl/sram_prog.sv",
    "rtl/launch_unit.sv",
    "rtl/slot_allocator.sv",
    "rtl/age_matrix.sv",
    "rtl/scoreboard.sv",
    "rtl/access_queue.sv",
    "rtl/arbiter.sv",
    "rtl/context_unit.sv",
    "rtl/program_store.sv",
    "rtl/issue_unit.sv",
    "rtl/ahb_slave.sv",
    "rtl/tsq_regs.sv",
    "rtl/cfg_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/fabric.sv",
    "rtl/tsq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "fab_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "tsq_tb", "files": ["tb/tsq_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 8,
            "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=ahb", "+test=errors",
                         "+test=bound", "+test=control", "+test=branching", "+test=compare", "+test=resets",
                         "+test=reset_core_crossing", "+test=reset_fab_crossing"],
            "timescale": "1ns/1ps"},
  "spec": "doc/spec.rst",
  "model": "model/tsq_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tsq_func.sdc"]},
  "goal": {"figure": "bench_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Formal Verification + CIA Triad: Winning Formula for Hardware Security"]}
}

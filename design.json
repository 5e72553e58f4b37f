{
  "top": "limestone",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sram_sp_256x64.v",
    "rtl/sram_dp_256x32.v",
    "rtl/interpolator.v",
    "rtl/hshear.v",
    "rtl/vshear.v",
    "rtl/line_buffer.v",
    "rtl/merge.v",
    "rtl/output_row.v",
    "rtl/pattern_cache.v",
    "rtl/pattern_ingest.v",
    "rtl/sequencer.v",
    "rtl/die_table.v",
    "rtl/cfg_regs.v",
    "rtl/mbist.v",
    "rtl/through_bus.v",
    "rtl/limestone.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_cfg", "period_ns": 15.036, "target_ns": 15.036}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "limestone_tb",
    "files": ["tb/limestone_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basics",
      "+test=random",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=stalls",
      "+test=axi",
      "+test=pattern",
      "+test=bist",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/limestone_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

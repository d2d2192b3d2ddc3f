{
  "top": "kse_tile",
  "files": [
    "rtl/kse_clock_gate.v",
    "rtl/kse_phase.v",
    "rtl/kse_sincos.v",
    "rtl/kse_lane.v",
    "rtl/kse_tile.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kse_tb",
    "files": [
      "build/kse_top_run_counters/src/rtl/kse_sync.v",
      "build/kse_top_run_counters/src/rtl/kse_clock_mux.v",
      "build/kse_top_run_counters/src/rtl/kse_clock_div.v",
      "build/kse_top_run_counters/src/rtl/kse_sram_sf.v",
      "build/kse_top_run_counters/src/rtl/kse_sram_coef.v",
      "build/kse_top_run_counters/src/rtl/kse_axi_slave.v",
      "build/kse_top_run_counters/src/rtl/kse_regs.v",
      "build/kse_top_run_counters/src/rtl/kse_sequencer.v",
      "build/kse_top_run_counters/src/rtl/kse_particle_in.v",
      "build/kse_top_run_counters/src/rtl/kse_turnaround.v",
      "build/kse_top_run_counters/src/rtl/kse_spine_stage.v",
      "build/kse_top_run_counters/src/rtl/kse_force_out.v",
      "build/kse_top_run_counters/src/rtl/kse_top.v",
      "build/kse_top_run_counters/src/tb/kse_tb.sv"
    ],
    "inc": [],
    "defines": ["KSE_GRADE_1400"],
    "data": ["tests/cases"],
    "instance": "dut.u_tile_0",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=batches",
      "+test=n4096",
      "+test=axi +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axi +seed=5",
      "+test=reset_min +seed=6",
      "+test=reset_min +seed=7",
      "+test=release_core_first +seed=8",
      "+test=release_axi_first +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/grade_1400.mk", "sdc": ["constraints/kse_tile_1400.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

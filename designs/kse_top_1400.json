{
  "top": "kse_top",
  "files": [
    "build/kse_top_1400_counter_clear/src/rtl/kse_sync.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_clock_gate.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_clock_mux.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_clock_div.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_sram_sf.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_sram_coef.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_phase.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_sincos.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_lane.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_tile.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_axi_slave.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_regs.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_sequencer.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_particle_in.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_turnaround.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_spine_stage.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_force_out.v",
    "build/kse_top_1400_counter_clear/src/rtl/kse_top.v"
  ],
  "inc": [],
  "defines": ["KSE_GRADE_1400"],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kse_tb",
    "files": ["build/kse_top_1400_counter_clear/src/tb/kse_tb.sv"],
    "inc": [],
    "defines": ["KSE_GRADE_1400"],
    "data": ["tests/cases"],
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
      "+test=counter_clear +seed=7",
      "+test=release_core_first +seed=8",
      "+test=release_axi_first +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kse_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x34", "kse_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/grade_1400.mk", "sdc": ["constraints/kse_top_1400.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

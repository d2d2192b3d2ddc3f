{
  "top": "kse_top",
  "files": [
    "rtl/kse_sync.v",
    "rtl/kse_clock_gate.v",
    "rtl/kse_clock_mux.v",
    "rtl/kse_clock_div.v",
    "rtl/kse_sram_sf.v",
    "rtl/kse_sram_coef.v",
    "rtl/kse_phase.v",
    "rtl/kse_sincos.v",
    "rtl/kse_lane.v",
    "rtl/kse_tile.v",
    "rtl/kse_axi_slave.v",
    "rtl/kse_regs.v",
    "rtl/kse_sequencer.v",
    "rtl/kse_particle_in.v",
    "rtl/kse_turnaround.v",
    "rtl/kse_spine_stage.v",
    "rtl/kse_force_out.v",
    "rtl/kse_top.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kse_tb",
    "files": ["tb/kse_tb.sv"],
    "inc": [],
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
      "+test=reset_min +seed=7",
      "+test=release_core_first +seed=8",
      "+test=release_axi_first +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kse_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x34", "kse_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/kse_top/top.mk", "sdc": ["constraints/kse_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

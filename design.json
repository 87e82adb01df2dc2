{
  "top": "dpd_adapter",
  "files": [
    "rtl/dpd_adapter.v",
    "rtl/dpd_sequencer.v",
    "rtl/dpd_window.v",
    "rtl/dpd_update.v",
    "rtl/dpd_lane.v",
    "rtl/dpd_mult.v",
    "rtl/dpd_basis.v",
    "rtl/dpd_capture.v",
    "rtl/dpd_sram_pair.v",
    "rtl/dpd_sync.v",
    "rtl/dpd_reset.v",
    "rtl/dpd_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.904224, "target_ns": 0.904224},
    {"port": "clk_sample", "period_ns": 2.034505, "target_ns": 2.034505}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_sample_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dpd_adapter_tb",
    "files": ["tb/dpd_adapter_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=vectors +case=gain_phase",
      "+test=vectors +case=overflow",
      "+test=vectors +case=low_level,misalign,fit_clamp,disabled_taps",
      "+test=rejects +case=orders",
      "+test=stalls +case=scale",
      "+test=config +case=gain_phase",
      "+test=requests +case=gain_phase",
      "+test=resets +case=orders",
      "+test=core_sweep +case=orders",
      "+test=sample_sweep +case=orders",
      "+test=core_reset_stream +case=defaults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "ttag",
  "files": [
    "rtl/ttag_sync.sv",
    "rtl/ttag_clock_gate.sv",
    "rtl/ttag_sram_256x128.sv",
    "rtl/ttag_sram_64x28.sv",
    "rtl/ttag_load_return.sv",
    "rtl/ttag_counters.sv",
    "rtl/ttag_ring.sv",
    "rtl/ttag_predictor.sv",
    "rtl/ttag_request.sv",
    "rtl/ttag_probe.sv",
    "rtl/ttag_tag_bank.sv",
    "rtl/ttag_data_bank.sv",
    "rtl/ttag_replay.sv",
    "rtl/ttag_check.sv",
    "rtl/ttag_miss.sv",
    "rtl/ttag_crossbar.sv",
    "rtl/ttag_assemble.sv",
    "rtl/ttag.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ttag_tb",
    "files": ["tb/ttag_tb_pkg.sv", "tb/ttag_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=replay +seed=3",
      "+test=fill_race +seed=4",
      "+test=predictor +seed=5 +next_test=predictor_hold",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7 +next_test=ring_reset_update",
      "+test=both_resets +seed=8 +random_start +verilator+rand+reset+2",
      "+test=capture_reset +seed=9",
      "+test=lanes +seed=10",
      "+test=spaced +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ttag_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ttag_func.sdc", "constraints/ttag_shift.sdc"]},
  "goal": {"figure": "macro_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

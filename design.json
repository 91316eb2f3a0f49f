{
  "top": "barisal_lvd",
  "files": [
    "rtl/common/lvd_sync.sv",
    "rtl/common/lvd_reset_sync.sv",
    "rtl/common/lvd_clock_gate.sv",
    "rtl/common/lvd_tie_cell.sv",
    "rtl/engine/lvd_engine_pkg.sv",
    "rtl/engine/lvd_ram_256x32.sv",
    "rtl/engine/lvd_ram_256x128.sv",
    "rtl/engine/lvd_rf_32x46.sv",
    "rtl/engine/eng_*.sv",
    "rtl/engine/lvd_engine.sv",
    "rtl/top/top_*.sv",
    "rtl/top/barisal_lvd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "barisal_lvd_tb",
    "files": ["tb/models/*_model.sv", "tb/barisal_lvd_tb*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 35,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=burst",
      "+test=random",
      "+test=errors",
      "+test=k24",
      "+test=resets",
      "+test=apb",
      "+test=bist",
      "+test=backpressure",
      "+test=lists"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lvd_model.c",
  "macros": ["lvd_engine", "fakeram7_256x32", "fakeram_256x128", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": ["constraints/barisal_lvd.func.sdc"]
  },
  "goal": {"figure": "bench_burst_ns", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Improved List Decoding of Tail-biting Convolutional Codes (Fedorenko, Trefilov, Wei)"]
  }
}

{
  "top": "lvd_engine",
  "files": [
    "rtl/common/lvd_sync.sv",
    "rtl/common/lvd_reset_sync.sv",
    "rtl/common/lvd_clock_gate.sv",
    "rtl/engine/lvd_engine_pkg.sv",
    "rtl/engine/lvd_ram_256x32.sv",
    "rtl/engine/lvd_ram_256x128.sv",
    "rtl/engine/lvd_rf_32x46.sv",
    "rtl/engine/eng_*.sv",
    "rtl/engine/lvd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lvd_engine_tb",
    "files": ["tb/models/icg_model.sv", "tb/lvd_engine_tb*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=random",
      "+test=strong",
      "+test=ties",
      "+test=lists",
      "+test=reset",
      "+test=bist",
      "+test=backpressure",
      "+test=decisions",
      "+test=faults +fault_fakeram7_256x32_bridge +fault_fakeram_256x128_couple +fault_fakeregfile_32x46_couple"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lvd_model.c",
  "macros": ["fakeram7_256x32", "fakeram_256x128", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": ["constraints/lvd_engine.func.sdc"]
  },
  "goal": {"figure": "k80_cycles_over_bound", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Improved List Decoding of Tail-biting Convolutional Codes (Fedorenko, Trefilov, Wei)"]
  }
}

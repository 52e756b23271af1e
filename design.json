{
  "top": "vse",
  "files": [
    "rtl/vse_pkg.sv",
    "rtl/vse_sync.sv",
    "rtl/vse_reset_sync.sv",
    "rtl/vse_clock_gate.sv",
    "rtl/vse_sram_256x256.sv",
    "rtl/vse_sram_256x128.sv",
    "rtl/vse_cam_front.sv",
    "rtl/vse_cam_gather.sv",
    "rtl/vse_camera.sv",
    "rtl/vse_merge.sv",
    "rtl/vse_history.sv",
    "rtl/vse_sequencer.sv",
    "rtl/vse_ring.sv",
    "rtl/vse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vse_tb",
    "files": ["model/vse_model_pkg.sv", "tb/vse_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/vse_model_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vse_func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

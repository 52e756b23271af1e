{
  "top": "vse",
  "files": [
    "rtl/vse_pkg.sv",
    "rtl/vse.sv",
    "rtl/vse_cam_front.sv",
    "rtl/vse_cam_gather.sv",
    "rtl/vse_cam_gather_color.sv",
    "rtl/vse_cam_gather_disp.sv",
    "rtl/vse_cam_gather_lane.sv",
    "rtl/vse_cam_ingress.sv",
    "rtl/vse_camera.sv",
    "rtl/vse_clock_gate.sv",
    "rtl/vse_history.sv",
    "rtl/vse_history_lane.sv",
    "rtl/vse_history_requester.sv",
    "rtl/vse_history_stream.sv",
    "rtl/vse_history_window.sv",
    "rtl/vse_merge.sv",
    "rtl/vse_output.sv",
    "rtl/vse_reset_sync.sv",
    "rtl/vse_ring.sv",
    "rtl/vse_ring_node.sv",
    "rtl/vse_sequencer.sv",
    "rtl/vse_sequencer_timer.sv",
    "rtl/vse_sram_256x128.sv",
    "rtl/vse_sram_256x256.sv",
    "rtl/vse_sync.sv",
    "rtl/vse_warp.sv",
    "rtl/vse_warp_eye.sv"
  ],
  "inc": [],
  "defines": [
    "VSE_LANES=2",
    "VSE_CLOCK_GATING=1"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vse_tb",
    "files": [
      "model/vse_model_pkg.sv",
      "tb/vse_tb_pkg.sv",
      "tb/vse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sets_follow_rows",
      "+test=history_stream",
      "+test=compute_reset",
      "+test=ring_reset",
      "+test=commits",
      "+test=negative_gains",
      "+test=holes",
      "+test=history_weight",
      "+test=shortest_period",
      "+test=camera_errors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vse_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_2lane.mk",
    "sdc": [
      "constraints/vse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

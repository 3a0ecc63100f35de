{
  "top": "duc",
  "files": [
    "build/eco2/src/rtl/sram_256x32.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/line_control.sv",
    "build/eco2/src/rtl/ring_node.sv",
    "build/eco2/src/rtl/cfg_sync.sv",
    "build/eco2/src/rtl/coef_writer.sv",
    "build/eco2/src/rtl/coef_decoder.sv",
    "build/eco2/src/rtl/rear_corrector.sv",
    "build/eco2/src/rtl/coarse_accum.sv",
    "build/eco2/src/rtl/blur_engine.sv",
    "build/eco2/src/rtl/residual_divider.sv",
    "build/eco2/src/rtl/front_corrector.sv",
    "build/eco2/src/rtl/duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "duc_tb",
    "files": [
      "build/eco2/src/tb/duc_model.sv",
      "build/eco2/src/tb/duc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_pixel",
      "+test=reset_ring +seed=3",
      "+test=reset_length +seed=5",
      "+test=coef_packets",
      "+test=late_packets",
      "+test=frame_edges",
      "+test=commit",
      "+test=peak_white",
      "+test=random_frames +seed=11",
      "+test=overrun",
      "+test=tall_frame"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/tb/duc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/duc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

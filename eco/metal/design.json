{
  "top": "bauru_cls",
  "files": [
    "build/bauru_cls_metal/src/rtl/cls_pkg.sv",
    "build/bauru_cls_metal/src/rtl/cls_label_pkg.sv",
    "build/bauru_cls_metal/src/rtl/bauru_cls.sv",
    "build/bauru_cls_metal/src/rtl/cls_apb_regs.sv",
    "build/bauru_cls_metal/src/rtl/cls_clock_gate.sv",
    "build/bauru_cls_metal/src/rtl/cls_config.sv",
    "build/bauru_cls_metal/src/rtl/cls_labeler.sv",
    "build/bauru_cls_metal/src/rtl/cls_merger.sv",
    "build/bauru_cls_metal/src/rtl/cls_peak_split.sv",
    "build/bauru_cls_metal/src/rtl/cls_pipe.sv",
    "build/bauru_cls_metal/src/rtl/cls_pipe_data.sv",
    "build/bauru_cls_metal/src/rtl/cls_pixel_list.sv",
    "build/bauru_cls_metal/src/rtl/cls_ram_acc.sv",
    "build/bauru_cls_metal/src/rtl/cls_ram_label.sv",
    "build/bauru_cls_metal/src/rtl/cls_ram_pixel.sv",
    "build/bauru_cls_metal/src/rtl/cls_record_fifo.sv",
    "build/bauru_cls_metal/src/rtl/cls_reset_stage.sv",
    "build/bauru_cls_metal/src/rtl/cls_reset_sync.sv",
    "build/bauru_cls_metal/src/rtl/cls_resolver.sv",
    "build/bauru_cls_metal/src/rtl/cls_revision_bit.sv",
    "build/bauru_cls_metal/src/rtl/cls_skid.sv",
    "build/bauru_cls_metal/src/rtl/cls_split_cell.sv",
    "build/bauru_cls_metal/src/rtl/cls_split_centroid.sv",
    "build/bauru_cls_metal/src/rtl/cls_split_record_queue.sv",
    "build/bauru_cls_metal/src/rtl/cls_strip.sv",
    "build/bauru_cls_metal/src/rtl/cls_sync.sv",
    "build/bauru_cls_metal/src/rtl/cls_threshold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "apb_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_bauru_cls",
    "files": [
      "build/bauru_cls_metal/src/tb/tb_bauru_cls.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=latency",
      "+case=backpressure",
      "+case=resets",
      "+case=stress5x5",
      "+case=edges",
      "+case=frame_errors",
      "+case=comb",
      "+case=merges",
      "+case=random",
      "+case=config",
      "+case=relabel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bauru_cls_metal/src/model/cls_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_electrons_per_100_pixels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "bauru_cls",
  "files": [
    "rtl/cls_pkg.sv",
    "rtl/cls_label_pkg.sv",
    "rtl/bauru_cls.sv",
    "rtl/cls_apb_regs.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_config.sv",
    "rtl/cls_labeler.sv",
    "rtl/cls_merger.sv",
    "rtl/cls_peak_split.sv",
    "rtl/cls_pipe.sv",
    "rtl/cls_pipe_data.sv",
    "rtl/cls_pixel_list.sv",
    "rtl/cls_ram_acc.sv",
    "rtl/cls_ram_label.sv",
    "rtl/cls_ram_pixel.sv",
    "rtl/cls_record_fifo.sv",
    "rtl/cls_reset_stage.sv",
    "rtl/cls_reset_sync.sv",
    "rtl/cls_resolver.sv",
    "rtl/cls_revision_bit.sv",
    "rtl/cls_skid.sv",
    "rtl/cls_split_cell.sv",
    "rtl/cls_split_centroid.sv",
    "rtl/cls_split_record_queue.sv",
    "rtl/cls_strip.sv",
    "rtl/cls_sync.sv",
    "rtl/cls_threshold.sv"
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
      "tb/tb_bauru_cls.sv"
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
  "model": "model/cls_model.py",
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

--timescale 1ns/1ps
rtl/cls_pkg.sv
rtl/cls_sync.sv
rtl/cls_reset_sync.sv
rtl/cls_reset_stage.sv
rtl/cls_clock_gate.sv
tb/sg13g2_slgcp_1.sv
rtl/cls_revision_bit.sv
tb/sg13g2_tiehi.sv
tb/sg13g2_tielo.sv
rtl/cls_pipe.sv
rtl/cls_pipe_data.sv
rtl/cls_skid.sv
rtl/cls_merger.sv
rtl/cls_record_fifo.sv
rtl/cls_config.sv
rtl/cls_apb_regs.sv
rtl/bauru_cls.sv
tests/unit/top/stub/cls_strip.sv
tests/unit/top/top_unit_tb.sv

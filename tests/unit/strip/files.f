// ====================================================================
// files.f
// Sources of the strip labeling testbench
// ====================================================================

--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/cls_pkg.sv
rtl/cls_label_pkg.sv
rtl/cls_clock_gate.sv
tb/sg13g2_slgcp_1.sv
rtl/cls_reset_stage.sv
rtl/cls_ram_label.sv
rtl/cls_ram_acc.sv
rtl/cls_ram_pixel.sv
rtl/cls_threshold.sv
rtl/cls_labeler.sv
rtl/cls_resolver.sv
rtl/cls_pixel_list.sv
rtl/cls_split_cell.sv
rtl/cls_split_centroid.sv
rtl/cls_split_record_queue.sv
rtl/cls_peak_split.sv
rtl/cls_strip.sv
tests/unit/strip/cls_strip_tb.sv

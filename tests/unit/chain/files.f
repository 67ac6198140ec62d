// ====================================================================
// files.f
// Sources of the pixel list and peak-and-split testbench
// ====================================================================

rtl/cls_pkg.sv
rtl/cls_ram_pixel.sv
rtl/cls_pixel_list.sv
rtl/cls_split_cell.sv
rtl/cls_split_centroid.sv
rtl/cls_split_record_queue.sv
rtl/cls_peak_split.sv
tests/unit/chain/cls_split_model_pkg.sv
tests/unit/chain/cls_split_tb.sv

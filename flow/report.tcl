# ====================================================================
# report.tcl
# Slow-corner timing of one stage
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
read_timing_views
if {[regexp {^[67]_} [file tail $::env(INPUT_ODB)]]} {
  set ::clock_tree_built 1
}
read_flow_constraints
estimate_parasitics -placement

# --------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------
# Macro read and write paths
# --------------------------------------------------------------------

foreach kind {u_label_ram u_acc_ram0 u_acc_ram1 u_pixel_ram} {
  set macros [get_cells -hierarchical *.$kind.u_macro]
  puts "macro $kind: read paths"
  report_checks -path_delay max -from $macros -group_path_count 3 -format end
  report_checks -path_delay max -from $macros -fields {slew cap fanout}
  puts "macro $kind: write paths"
  report_checks -path_delay max -to $macros -group_path_count 3 -format end
}

# --------------------------------------------------------------------
# Worst endpoints
# --------------------------------------------------------------------

report_checks -path_delay max -path_group clk -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -path_delay min -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# Insertion delay and skew are judged on the tree as built, so the
# derates, which the timing checks above need, are taken off last.
if {[info exists ::clock_tree_built]} {
  report_clock_latency -clock clk
  unset_timing_derate
  puts "clock tree without derates"
  report_clock_latency -clock clk
  report_clock_latency -clock apb_clk
}

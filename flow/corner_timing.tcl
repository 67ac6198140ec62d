# ====================================================================
# corner_timing.tcl
# Slack of one mode at one corner
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

puts "mode $::env(VIEW_MODE) corner $::env(VIEW_CORNER)"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -format end -group_path_count 5 -digits 4
report_checks -path_delay min -format end -group_path_count 5 -digits 4

# ====================================================================
# timing_model.tcl
# Liberty timing model of one corner
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The constraints are those of the functional mode without the input
# driving cells, which would otherwise be counted into every arc from
# an input port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

puts "corner $::env(VIEW_CORNER)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_MODEL)

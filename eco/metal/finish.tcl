# ====================================================================
# finish.tcl
# Metal revision database, netlist and timing
# ====================================================================

source flow/common.tcl
source flow/views.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(REVISION_DEF)

read_corner_views
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULT_DIR)/revision.spef
read_corner_parasitics $::env(RESULT_DIR)/revision.spef

puts "metal revision"
report_corners
report_checks -path_delay min -from [get_ports {apb_addr[0] apb_addr[1]}] -corner fast -digits 3
report_checks -path_delay min -from [get_ports {apb_addr[0] apb_addr[1]}] -corner slow -digits 3 -format end
report_checks -path_delay max -from [get_ports {apb_addr[0] apb_addr[1]}] -corner slow -digits 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

write_db $::env(RESULT_ODB)
write_verilog $::env(RESULT_DIR)/revision.v

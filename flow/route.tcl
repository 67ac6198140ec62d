# ====================================================================
# route.tcl
# Detailed routing, antenna rounds, extraction and timing
# ====================================================================

source flow/common.tcl
source flow/views.tcl

open_routing_stage

# --------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------

route_detailed $::env(RESULT_DIR)/route_drc.rpt
antenna_rounds $::env(RESULT_DIR)/route_drc.rpt

global_connect
check_placement

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

write_stage
write_verilog $::env(RESULT_DIR)/8_route.v

# --------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULT_DIR)/8_route.spef
read_corner_parasitics $::env(RESULT_DIR)/8_route.spef
puts "after routing"
report_corners
report_clock_skew

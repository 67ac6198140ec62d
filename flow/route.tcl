# ====================================================================
# route.tcl
# Detailed routing, antenna rounds, extraction and timing
# ====================================================================

source flow/common.tcl
source flow/views.tcl

read_db $::env(INPUT_ODB)
read_corner_views
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal3-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------

detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Each round of diodes is followed by another detailed route.
for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
check_antennas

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

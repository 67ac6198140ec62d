# ====================================================================
# eco.tcl
# Timing repair on the routed database
# ====================================================================

source flow/common.tcl
source flow/views.tcl

read_db $::env(INPUT_ODB)
read_corner_views
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(INPUT_SPEF)

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal3-$::env(MAX_ROUTING_LAYER)

puts "before repair"
report_corners

# --------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------

# The estimates of global routing leave out coupling, so long nets
# behind small drivers come out slower once extracted. Those are sized
# and buffered here, and only the nets they touch are routed again. The
# router's own routed repair, where the tool set has one, takes the
# place of the plain sequence.
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  source $::env(ROUTED_REPAIR_HOOK)
} else {
  source_repair_hook
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULT_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(RESULT_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
check_antennas

global_connect
check_placement

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

write_stage
write_verilog $::env(RESULT_DIR)/9_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULT_DIR)/9_eco.spef
read_corner_parasitics $::env(RESULT_DIR)/9_eco.spef
puts "after repair"
report_design_area
report_corners
report_clock_skew

# ====================================================================
# eco.tcl
# Timing repair on the routed database
# ====================================================================

source flow/common.tcl
source flow/views.tcl

open_routing_stage
read_corner_parasitics $::env(INPUT_SPEF)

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
  route_detailed $::env(RESULT_DIR)/eco_drc.rpt
}
antenna_rounds $::env(RESULT_DIR)/eco_drc.rpt

# --------------------------------------------------------------------
# Repair at the corners' capacitance
# --------------------------------------------------------------------

# The rounds above extract with the nominal rules, so long nets behind
# small drivers meet timing there and miss it once the slow corner's
# 12% more capacitance is read. Up to two more rounds repair on the
# scaled SPEF of each corner, mostly by sizing, and route the touched
# nets. A round also runs for a slew or capacitance miss, since the
# routed repair above fixes timing only, and for hold under its floor.
for {set round 1} {$round <= $::env(ECO_CORNER_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULT_DIR)/9_eco_round.spef
  read_corner_parasitics $::env(RESULT_DIR)/9_eco_round.spef
  puts "before corner round $round"
  report_corners
  set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "slew and capacitance misses: $electrical_misses"
  if {[sta::worst_slack -max] >= $::env(ECO_CORNER_MARGIN) && $electrical_misses == 0 &&
      [sta::worst_slack -min] >= $::env(ECO_HOLD_FLOOR)} {
    break
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_CORNER_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_route -end_incremental
  route_detailed $::env(RESULT_DIR)/eco_drc.rpt
  antenna_rounds $::env(RESULT_DIR)/eco_drc.rpt
}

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

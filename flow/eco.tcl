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

# --------------------------------------------------------------------
# Slow drivers on near paths
# --------------------------------------------------------------------

# Sign-off's own extraction reads a weak cell on a long net slower than
# the flow's does: a strip's peak-and-split path through three
# sg13g2_inv_1 on 40 to 92 fF and an sg13g2_nand4_1 on 81 fF met by
# 0.12 ns here and by 0.005 ns at sign-off, and the rounds above left
# those cells as they were. A last round takes each combinational cell
# whose output slew at the slow corner exceeds ECO_SIZE_SLEW, on a path
# within ECO_SIZE_MARGIN of its required time, one drive size up where
# the library has one, and routes the touched nets again.
proc next_drive {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp {^(.*)_(\d+)$} $name -> cell_family size] || $cell_family ne $family || $size <= $drive} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && ($best eq "" || $size < [lindex $best 1])} {
      set best [list $name $size]
    }
  }
  lindex $best 0
}

proc size_slow_drivers {margin slew_limit} {
  set block [ord::get_db_block]
  set sized {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$slew <= $slew_limit || $inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $sized $inst]
          || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set bigger [next_drive $master]
      if {$bigger eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      dict set sized $inst [list $master $bigger $slew]
    }
  }
  dict for {inst change} $sized {
    lassign $change from to slew
    puts [format "eco: %s %s to %s, output slew %.3f ns" [plain_name $inst] $from $to $slew]
  }
  puts "eco: [dict size $sized] slow drivers sized up"
  dict size $sized
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULT_DIR)/9_eco_round.spef
read_corner_parasitics $::env(RESULT_DIR)/9_eco_round.spef
remove_fillers
global_route -start_incremental
if {[size_slow_drivers $::env(ECO_SIZE_MARGIN) $::env(ECO_SIZE_SLEW)]} {
  # The larger cells load their drivers more: one sizing round left a
  # buffer's output at 301 fF against the 300 fF limit at sign-off,
  # whose extraction reads a few percent more than the flow's, hence
  # the margin.
  repair_design -cap_margin $::env(ECO_SIZE_CAP_MARGIN)
  detailed_placement
}
filler_placement $::env(FILL_CELLS)
check_placement
global_route -end_incremental
route_detailed $::env(RESULT_DIR)/eco_drc.rpt
antenna_rounds $::env(RESULT_DIR)/eco_drc.rpt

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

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

# --------------------------------------------------------------------
# Late clock sinks
# --------------------------------------------------------------------

# Routed, one branch of strip 1's tap came out 0.1 ns later than the
# rest of the tree, behind an sg13g2_buf_2 with 0.26 ns of output slew,
# and took the insertion delay past its aim. While the latest sink at
# the slow corner is later than ECO_CLOCK_HAND ahead of the aim, the
# tree cell with the slowest output on its way from the tap takes the
# smallest larger size of CTS_BUF_LIST that brings that sink there, or
# the largest. The flow's own trunk, tap, pad and macro cells and the
# fixed roots keep their size. Latencies are read without derates, as
# the clock report reads them.
proc clock_sink_pins {} {
  set pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
  concat $pins [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}]
}

proc latest_sink {pins} {
  set latest {}
  set time   -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $time} {
      set latest $pin
      set time   $arrival
    }
  }
  list $latest $time
}

proc output_slew {inst} {
  set pin [get_pins [$inst getName]/X]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Tree cells that can still grow, from the sink up to its tap
proc growing_cells {pin} {
  set inst  [sta::sta_to_db_inst [$pin instance]]
  set net   [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set cells {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match clk_tap_* [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    set index  [lsearch -exact $::env(CTS_BUF_LIST) $master]
    if {$index > 0 && [$driver getPlacementStatus] ne "FIRM" && ![string match clk_* [$driver getName]]} {
      lappend cells $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

proc size_late_clock_cells {target} {
  unset_timing_derate
  set pins  [clock_sink_pins]
  set sized 0
  while {1} {
    lassign [latest_sink $pins] pin time
    if {$pin eq "" || $time <= $target} {
      break
    }
    set cell ""
    foreach candidate [growing_cells $pin] {
      if {$cell eq "" || [output_slew $candidate] > [output_slew $cell]} {
        set cell $candidate
      }
    }
    if {$cell eq ""} {
      puts [format "eco: no tree cell left to size before %s at %.3f ns" [get_full_name $pin] $time]
      break
    }
    set from  [[$cell getMaster] getName]
    set slew  [output_slew $cell]
    set sizes [lreverse [lrange $::env(CTS_BUF_LIST) 0 [expr {[lsearch -exact $::env(CTS_BUF_LIST) $from] - 1}]]]
    foreach size $sizes {
      $cell swapMaster [[ord::get_db] findMaster $size]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $target} {
        break
      }
    }
    puts [format "eco: clock cell %s %s to %s, output slew %.3f ns, %s from %.3f to %.3f ns" \
      [$cell getName] $from $size $slew [get_full_name $pin] $time $arrival]
    incr sized
  }
  puts [format "eco: latest clock sink %s at %.3f ns, target %.3f ns" [get_full_name $pin] $time $target]
  read_flow_constraints
  set_propagated_clock [all_clocks]
  return $sized
}

# --------------------------------------------------------------------
# Last round
# --------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULT_DIR)/9_eco_round.spef
read_corner_parasitics $::env(RESULT_DIR)/9_eco_round.spef
remove_fillers
global_route -start_incremental
set sized [size_slow_drivers $::env(ECO_SIZE_MARGIN) $::env(ECO_SIZE_SLEW)]
incr sized [size_late_clock_cells [expr {$::env(CLOCK_AIM_INSERTION) - $::env(ECO_CLOCK_HAND)}]]
if {$sized} {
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

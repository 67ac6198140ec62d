# ====================================================================
# revision.tcl
# Record bus moved north on the routed base
# ====================================================================

source flow/common.tcl
source flow/views.tcl

# --------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------

proc record_ports {} {
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^rec_(valid|ready|data\[\d+\])$} [$port getName]]} {
      lappend ports $port
    }
  }
  return $ports
}

proc sequential_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# --------------------------------------------------------------------
# Base database
# --------------------------------------------------------------------

open_routing_stage
set block [ord::get_db_block]

remove_fillers

set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
set base_flops [sequential_count]
puts "revision: base holds [dict size $base_masters] cells without fill, $base_flops of them sequential"

# Cells on clock nets are locked through the repair, since sizing a
# cell up pushes its neighbours aside, and the tree must not move.
# Locking every cell instead left rec_ready 0.29 ns short in a trial.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] eq "PLACED"} {
      [$iterm getInst] setPlacementStatus LOCKED
    }
  }
}

global_route -start_incremental

# --------------------------------------------------------------------
# Record pins
# --------------------------------------------------------------------

set moved_ports [record_ports]
if {[llength $moved_ports] != 66} {
  error "revision: found [llength $moved_ports] record ports, not 66"
}
source $::env(PIN_TCL)

# The old wires end at the east edge, so the nets start again from
# their cells.
set destroyed 0
foreach port $moved_ports {
  incr destroyed [destroy_wire [$port getNet]]
}
puts "revision: [llength $moved_ports] record pins moved north, $destroyed wires taken off"

# --------------------------------------------------------------------
# Repair of the port paths
# --------------------------------------------------------------------

# Repair works on the fitted wire values, as global routing did. It
# sees the port paths alone: paths between registers and macros are
# taken out in this session, so that the base's open miss on the
# labeler is left exactly as it was frozen.
estimate_parasitics -placement

set sequential [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
set_false_path -from $sequential -to $sequential

# Only the cones of the record and lane ports may change. Every other
# cell and net is dont_touch through the repair, since the router's
# repair otherwise buffered the reset tree against crosstalk, which the
# false paths hide, and left its recovery 0.68 ns short in a trial.
set cone [dict create]
set cone_cells [concat \
  [get_fanin -flat -only_cells -to [get_ports {rec_valid rec_data*}]] \
  [get_fanout -flat -only_cells -from [get_ports {rec_ready pix_valid* pix_sof* pix_data*}]]]
foreach cell $cone_cells {
  if {[get_full_name $cell] ne ""} {
    dict set cone [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set untouched {}
foreach inst [$block getInsts] {
  if {![dict exists $cone [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    if {[dict exists $cone [[$iterm getInst] getName]]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
puts "revision: [dict size $cone] cells in the port cones, [llength $untouched] cells and nets held"

puts "before port repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# The router's own setup repair, where the tool set has one, takes the
# place of the plain command and leaves cells with slack as they are.
repair_design
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

puts "after port repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

foreach object $untouched {
  $object setDoNotTouch 0
}

if {[sequential_count] != $base_flops} {
  error "revision: the repair changed the register count from $base_flops to [sequential_count]"
}

# --------------------------------------------------------------------
# Placement of new and resized cells
# --------------------------------------------------------------------

# Only new and resized cells are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "revision: [llength $changed] cells added or resized"

# Nets of every added or resized cell are routed afresh
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      incr destroyed [destroy_wire [$iterm getNet]]
    }
  }
}
puts "revision: $destroyed wires taken off in all"

filler_placement $::env(FILL_CELLS)
check_placement

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/congestion.rpt
route_detailed $::env(RESULT_DIR)/route_drc.rpt
antenna_rounds $::env(RESULT_DIR)/route_drc.rpt

global_connect
check_placement

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

write_stage
write_verilog $::env(RESULT_DIR)/revision.v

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

# Spans of the placement rows
proc read_row_spans {} {
  set ::row_spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [to_um [$box yMin]] [list [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}

# Top of the rows above x, where the band of record wires runs
proc row_top {x} {
  set top ""
  dict for {low spans} $::row_spans {
    foreach span $spans {
      lassign $span x1 x2 high
      if {$x >= $x1 && $x <= $x2 && ($top eq "" || $high > $top)} {
        set top $high
      }
    }
  }
  return $top
}

# Length of a way given by its corners
proc way_length {corners} {
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Points at equal steps along a way given by its corners
proc points_along {corners count} {
  set legs {}
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lappend legs $from $to
  }
  set length [way_length $corners]
  set points {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    lappend points [point_on $legs [expr {$length * $stage / ($count + 1.0)}]]
  }
  return $points
}

proc point_on {legs along} {
  foreach {from to} $legs {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$along <= $length || $length == 0} {
      set share [expr {$length == 0 ? 0.0 : $along / $length}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set along [expr {$along - $length}]
  }
  return $to
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [to_um $x] [to_um $y]
}

proc port_point {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  list [to_um $x] [to_um $y]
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
# Record repeaters
# --------------------------------------------------------------------

# Each moved net runs from the record output stage up to a band just
# below the top of its rows, then along the band and up to its north
# pin, so that it passes strip 2 above its top rows rather than beside
# the cells that it times tightly. The first repeater stands where the
# way meets the band, because small hold buffers of the base drive
# these nets and the repair cannot size them once the nets are held.
# The rest of the way gets one repeater every step, and an input gets
# one more beside its pin, so that the top level drives a short stub
# only. insert_buffer puts each new buffer next to the far end of the
# port's net, so the repeaters go in from the far end towards the pin.
read_row_spans
set step $::env(RECORD_REPEATER_STEP)
set band_margin $::env(RECORD_BAND_MARGIN)
set repeaters {}
set record_net_set {}
foreach port $moved_ports {
  set net [$port getNet]
  set name [$port getName]
  set pin [port_point $port]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      lappend far [pin_point $iterm]
    }
  }
  if {[llength $far] == 0} {
    error "revision: $name has no cell on its net"
  }
  lassign [centre $far] far_x far_y
  set band [expr {[row_top $far_x] - $band_margin}]

  set start [list $far_x $far_y]
  if {$band - $far_y > $band_margin} {
    set start [list $far_x $band]
  }
  set points [list $start]
  set corners [list $start [list [lindex $pin 0] [lindex $start 1]] $pin]
  set count [expr {int(ceil([way_length $corners] / $step)) - 1}]
  if {$count > 0} {
    lappend points {*}[points_along $corners $count]
  }
  if {[$port getIoType] eq "INPUT"} {
    lappend points $pin
  }

  foreach point $points {
    set buffer [insert_buffer -buffer_cell $::env(RECORD_REPEATER_CELL) -net $name \
      -location $point -buffer_name record_repeater -net_name record_wire]
    set inst [sta::sta_to_db_inst $buffer]
    lappend repeaters $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set record_net_set [[$iterm getNet] getName] 1
      }
    }
  }
  dict set record_net_set $name 1
}
set record_nets [dict keys $record_net_set]
puts "revision: [llength $repeaters] record repeaters, [expr {$step}] um apart at most, on [llength $record_nets] nets"

# The record wires keep to the upper layers and twice the spacing, so
# that the logic that they pass sees less of their coupling.
if {[info exists ::env(ECO_LAYER_HOOK)] && $::env(ECO_LAYER_HOOK) ne ""} {
  source $::env(ECO_LAYER_HOOK)
}
create_ndr -name record_spacing -spacing *2
foreach name $record_nets {
  assign_ndr -ndr record_spacing -net $name
}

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
# Cells that the base holds, the spares among them, stay held, and so
# do the record nets, so that the repair can size their repeaters but
# puts no new buffer on the way. In a trial it put 127 there, some of
# them among the strip 2 cells that miss first.
set untouched {}
foreach inst [$block getInsts] {
  if {![dict exists $cone [$inst getName]] && ![$inst isDoNotTouch]} {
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
  if {(!$inside || [dict exists $record_net_set [$net getName]]) && ![$net isDoNotTouch]} {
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
foreach inst $changed {
  if {[string match spare_* [$inst getName]]} {
    error "revision: spare cell [$inst getName] was changed"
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

# ====================================================================
# cts.tcl
# Clock trunk, trees below its taps, repair
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
read_timing_views
read_flow_constraints

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------

# Centre of the named pins, in microns
proc pin_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set x [expr {$x + [to_um $px]}]
    set y [expr {$y + [to_um $py]}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# A trunk buffer at x y that takes over the given load pins
proc trunk_buffer {name pins x y} {
  insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name $name
}

# Buffers along the Manhattan way from x1 y1 (the hub) to x2 y2 (the
# tap), north or south first, spaced evenly, built from the tap back.
# Returns the buffer nearest the hub.
proc trunk_branch {name load x1 y1 x2 y2 stages} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set along [expr {$length * $stage / double($stages + 1)}]
    set rise  [expr {abs($y2 - $y1)}]
    if {$along <= $rise} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]
    } else {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - $rise)}]
      set y $y2
    }
    set load [trunk_buffer ${name}_$stage [get_pins [$load getName]/A] $x $y]
  }
  return $load
}

# --------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------

# One tap for each strip and one for the rest, which is the output
# stage with the configuration, counters and the top's own registers.
set clock_net [get_nets -of_objects [get_ports clk]]
set tap_sinks {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set name [get_full_name [$pin instance]]
  if {[regexp {^g_strip\[(\d+)\]\.} $name -> strip]} {
    dict lappend tap_sinks strip$strip $pin
  } else {
    dict lappend tap_sinks output $pin
  }
}

set taps {}
dict for {group pins} $tap_sinks {
  lassign [pin_centre $pins] x y
  set tap [insert_buffer -buffer_cell $::env(CTS_TAP_CELL) -load_pins $pins \
    -location [list $x $y] -buffer_name clk_tap_$group -net_name clk_tap_$group]
  dict set taps $group [list $tap $x $y]
  puts [format "cts: tap %s for %d sinks at %.0f %.0f um" $group [llength $pins] $x $y]
}

# --------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------

# The trunk runs north from the clk pin to the hub at mid-height, and
# every branch from the hub gets the same number of buffers, so that
# the taps differ by wire alone.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x   [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y   [to_um [$pin_box yMax]]
set die     [$block getDieArea]
set hub_x   $pin_x
set hub_y   [to_um [expr {([$die yMin] + [$die yMax]) / 2}]]
set spacing $::env(CTS_TRUNK_SPACING)

set longest 0.0
dict for {group tap} $taps {
  lassign $tap inst x y
  set longest [expr {max($longest, abs($x - $hub_x) + abs($y - $hub_y))}]
}
set stages [expr {max(1, int(ceil($longest / $spacing)) - 1)}]

# A tap whose own tree comes out deeper than the others starts earlier,
# with fewer buffers on its branch (CTS_BRANCH_LEAD).
set branch_inputs {}
dict for {group tap} $taps {
  lassign $tap inst x y
  set lead 0
  if {[dict exists $::env(CTS_BRANCH_LEAD) $group]} {
    set lead [dict get $::env(CTS_BRANCH_LEAD) $group]
  }
  set first [trunk_branch clk_branch_$group $inst $hub_x $hub_y $x $y [expr {max(1, $stages - $lead)}]]
  lappend branch_inputs [get_pins [$first getName]/A]
}
set hub [trunk_buffer clk_hub $branch_inputs $hub_x $hub_y]

set rise   [expr {$hub_y - $pin_y}]
set steps  [expr {max(1, int(ceil($rise / $spacing)))}]
set load   $hub
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set y [expr {$pin_y + 10 + ($rise - 10) * $step / double($steps)}]
  set load [trunk_buffer clk_trunk_$step [get_pins [$load getName]/A] $pin_x $y]
}
puts [format "cts: trunk of %d buffers to the hub at %.0f %.0f um, %d a branch" $steps $hub_x $hub_y $stages]

# Trunk cells stand where they were put, and legalization moves them to
# the nearest free sites.
set trunk_cells [get_cells {clk_trunk_* clk_hub* clk_branch_* clk_tap_*}]
detailed_placement
foreach cell $trunk_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

# --------------------------------------------------------------------
# Trees below the taps
# --------------------------------------------------------------------

set tree_nets {}
dict for {group tap} $taps {
  lappend tree_nets [get_nets -of_objects [get_pins [[lindex $tap 0] getName]/X]]
}
lappend tree_nets [get_nets -of_objects [get_ports apb_clk]]

# Leaves stay within the kit's fanout limit of 8, and the skew bound
# keeps the builder from spending skew on timing.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) \
  -root_buf [lindex $::env(CTS_BUF_LIST) 0] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW)

# Port budgets count from the mean arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

# --------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
gather_read_gates
detailed_placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_latency -clock clk
report_clock_latency -clock apb_clk
report_clock_skew
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage

# ====================================================================
# views.tcl
# Both timing corners for the routing stages
# ====================================================================

# The slow corner sets setup and the fast corner sets hold. The stages
# before routing load the slow corner only; from global routing on,
# repair sees both.
proc read_corner_views {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set_wire_rc -signal -resistance $::env(WIRE_RES_SIGNAL) -capacitance $::env(WIRE_CAP_SIGNAL)
  set_wire_rc -clock  -layers {Metal4 Metal5}
  set_dont_use $::env(DONT_USE_CELLS)
}

# Setup and hold over both corners, the worst ends at each, and the
# design rules
proc report_corners {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_checks -path_delay max -group_path_count 5 -format end -corner slow
  report_checks -path_delay min -group_path_count 5 -format end -corner slow
  report_checks -path_delay min -group_path_count 5 -format end -corner fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The router's own repair settings, kept with the tool's other files
proc source_repair_hook {} {
  if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    uplevel #0 [list source $::env(REPAIR_HOOK)]
  }
}

# The extraction rules are nominal only. Each corner reads its own copy
# of the SPEF with the capacitance that sign-off gives it: times 1.12 at
# the slow corner and 0.88 at the fast one.
proc read_corner_parasitics {spef} {
  set base [file rootname $spef]
  exec $::env(PYTHON) scripts/scale_spef.py $spef $::env(RC_SCALE_SLOW) ${base}_slow.spef
  exec $::env(PYTHON) scripts/scale_spef.py $spef $::env(RC_SCALE_FAST) ${base}_fast.spef
  read_spef -corner slow ${base}_slow.spef
  read_spef -corner fast ${base}_fast.spef
}

# A routing stage's start: the database, both corners and the
# constraints with the tree built
proc open_routing_stage {} {
  read_db $::env(INPUT_ODB)
  read_corner_views
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)
  source_tap_hook
}

# Nets that the metal revision rewires keep to the layers that it may
# change, through the router's own setting of a net's layers
proc source_tap_hook {} {
  if {[info exists ::env(TAP_LAYER_HOOK)] && $::env(TAP_LAYER_HOOK) ne ""} {
    uplevel #0 [list source $::env(TAP_LAYER_HOOK)]
  }
}

proc route_detailed {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# Each round of diodes is followed by another detailed route.
proc antenna_rounds {report} {
  for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    route_detailed $report
  }
  check_antennas
}

# ====================================================================
# route.tcl
# Changed nets routed around the held wiring
# ====================================================================

set_thread_count $::env(THREADS)

# Only the changed nets are regular here. Every other net comes as
# special wiring, which the router keeps as it is and routes around.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
puts "metal route: [llength $routed] nets to route"

# --------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------

# The revision changes Metal1 to Metal3 and their vias only, so that
# every upper mask of the base is reused.
set bottom $::env(METAL_BOTTOM_LAYER)
set top    $::env(METAL_TOP_LAYER)
set_routing_layers -signal $bottom-$top

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt
detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top

# The report holds the violations of the last iteration. Those between a
# held net and a spacing guard are the guards' own overlaps with held
# wiring, which the final layout does not carry, so only a violation
# that names a routed net or no guard counts.
set routed_names [dict create]
foreach name $routed {
  dict set routed_names [string map {\\ {}} $name] 1
}
set report [open $::env(RESULT_DIR)/route_drc.rpt]
set left 0
set guard_only 0
foreach violation [lrange [split [string map {"violation type:" \x01} [read $report]] \x01] 1 end] {
  set counted [expr {[string first obstruction $violation] < 0}]
  foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
    if {[dict exists $routed_names [string map {\\ {}} $name]]} {
      set counted 1
    }
  }
  if {$counted} {
    incr left
  } else {
    incr guard_only
  }
}
close $report
puts "metal route: $left violations on routed nets, $guard_only between held wiring and guards"
if {$left} {
  error "metal route: $left router violations left"
}

set violations [check_antennas]
puts "metal route: $violations antenna violations"
if {$violations} {
  error "metal route: $violations antenna violations"
}

write_def $::env(RESULT_DEF)

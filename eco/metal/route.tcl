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

set violations [check_antennas]
puts "metal route: $violations antenna violations"

write_def $::env(RESULT_DEF)

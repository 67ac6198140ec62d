# ====================================================================
# route.tcl
# Global and detailed routing on Metal1 to Metal5
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
read_timing_views
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal3-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------

# Metal2 gives up the most, since the cells' pins crowd it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas
check_antennas

# --------------------------------------------------------------------
# Fill and detailed routing
# --------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement

detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

global_connect
check_antennas

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage

extract_parasitics -for_timing
report_wns
report_tns
report_worst_slack -min

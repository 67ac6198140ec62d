# ====================================================================
# grt.tcl
# Global routing, repair at both corners, antennas and fill
# ====================================================================

source flow/common.tcl
source flow/views.tcl

open_routing_stage

# Metal2 gives up the most, since the cells' pins crowd it. Metal1 holds
# the rails and pins only.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# --------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------

global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -verbose

# Repair works on the fitted wire values rather than the routes' layers,
# whose values in the technology LEF leave out coupling.
estimate_parasitics -placement
puts "before repair"
report_corners

# --------------------------------------------------------------------
# Repair on the routed estimate
# --------------------------------------------------------------------

source_repair_hook
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -max_passes $::env(GRT_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/congestion_repair.rpt

# --------------------------------------------------------------------
# Antennas and fill
# --------------------------------------------------------------------

# The macros' LEFs carry gate areas, so nets into them are repaired too.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# Fill goes in before detailed routing; the kit's decap cells are kept
# out since they break its rules beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
puts "after repair"
report_design_area
report_corners
report_clock_skew

write_stage

# ====================================================================
# place.tcl
# Global placement, scan stitching and detailed placement
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
read_timing_views
read_flow_constraints

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# First global placement
# --------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY)

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

set scan_step stitch
source flow/scan.tcl
stitch_scan_chains $::env(RESULT_DIR)/scan_chains.txt

# --------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------

# Buffer trees for scan_en, the resets and other wide nets come from
# here, since the flow times scan_en and test_mode as free inputs.
buffer_ports
estimate_parasitics -placement
repair_design

global_placement -incremental -density $::env(PLACE_DENSITY)
detailed_placement
check_placement

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage

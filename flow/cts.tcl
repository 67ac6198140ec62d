# ====================================================================
# cts.tcl
# Clock trees, timing repair and hold
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
read_timing_views
read_flow_constraints

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# Leaves stay within the kit's fanout limit of 8, and the skew bound
# keeps the builder from spending skew on timing.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) 0] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW)

# Port budgets count from the mean arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# --------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage

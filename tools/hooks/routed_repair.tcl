# ====================================================================
# routed_repair.tcl
# Router's own repair rounds on the routed database
# ====================================================================

# Each round repairs on extracted wires, routes the touched nets again
# and extracts anew, and a round that loses is taken back. The plain
# sequence of the ECO stage only resizes once routed.
source_repair_hook
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -all_gains -extract_args [list -ext_model_file $::env(RCX_RULES)]

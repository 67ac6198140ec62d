# ====================================================================
# synth.tcl
# Synthesis of bauru_cls with gatesyn
# ====================================================================

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# The technology LEF gives wire estimates, without which the library's
# wire load model is taken.
read_lef -tech $::env(TECH_LEF)

# Cell Liberty first, since it sets the units. Macros last.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Plain flops only, swapped for their scan twin after the floorplan.
# No latches, three-state cells or clock gates without a test enable.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_*
  sg13g2_dfrbpq_2
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_dlygate*
}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# Registers keep their source names and polarity, so that the
# equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Strips and the output stage keep their borders, so that every cell
# carries the path of its unit and the floorplan can guide it.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# --------------------------------------------------------------------
# Build
# --------------------------------------------------------------------

synthesize -effort medium -stages $::env(SYNTH_STAGES)

write_netlist -flat -paths $::env(SYNTH_NETLIST)

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

report_results
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5

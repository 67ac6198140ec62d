# ====================================================================
# abstract.tcl
# LEF abstract, netlists and parasitics of a routed revision
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)

# --------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------

# The obstructions written here cover the bounding box on every layer
# and are replaced by the L outline after this session.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# --------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------

# Fill and decap cells have no function and stay out of both netlists.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_PG_NETLIST)

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)

# ====================================================================
# mode_constraints.tcl
# Constraints of one mode, as the routed block reads them
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The port delays count from a register clock pin near the mean clock
# arrival. The written file names that pin, so the top level reads it
# without the sign-off command's SDC procedures.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(VIEW_MODE_SDC)

# ====================================================================
# picture.tcl
# Layout picture from a stage's DEF
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 2.0 $::env(PICTURE)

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

# The supply grid covers the cells at this scale, so it is left out.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)

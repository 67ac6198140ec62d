# ====================================================================
# pdn.tcl
# Supply connections and power grid
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)

# --------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

# Rails on Metal1, horizontal straps on Metal5 and vertical straps on
# TopMetal1, which are also the block's supply pins. TopMetal2 is left
# to the top level.
define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $::env(M5_STRAP_WIDTH) \
  -pitch $::env(M5_STRAP_PITCH) -offset [expr {$::env(M5_STRAP_PITCH) / 4}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) \
  -pitch $::env(TM1_STRAP_PITCH) -offset [expr {$::env(TM1_STRAP_PITCH) / 4}]

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. Dense Metal5 straps cross
# every one of them and join the TopMetal1 straps above.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins

add_pdn_stripe -grid macro_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4}]

add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

write_stage

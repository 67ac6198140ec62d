# ====================================================================
# place.tcl
# Global placement, scan stitching and detailed placement
# ====================================================================

source flow/common.tcl
source flow/reset_tree.tcl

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
# Reset release trees
# --------------------------------------------------------------------

# Each reset stage's release net gets a planned buffer tree before
# repair, which would otherwise buffer it as a chain.
build_reset_trees

# --------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------

# Buffer trees for scan_en, the port resets and other wide nets come
# from here, since the flow times scan_en and test_mode as free inputs.
buffer_ports
estimate_parasitics -placement
repair_design

# test_mode is held at 0 in the flow, and repair leaves a constant net
# alone. Its tree from synthesis reaches the 357 clock gates through
# single-drive buffers, which gave 3.3 ns of slew at the far strip, so
# every buffer and inverter of the tree takes the strong size. Freeing
# test_mode for repair instead cost 1 ns of reset recovery, since the
# reset bypass then joins the reset tree.
set test_nets [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
set test_cells 0
while {[llength $test_nets]} {
  set next {}
  foreach net $test_nets {
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
      incr test_cells
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set test_nets $next
}
puts "place: $test_cells buffers and inverters of the test_mode tree at drive 8"

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# --------------------------------------------------------------------
# Capture flops at their data pins
# --------------------------------------------------------------------

# The placer keeps each read data flop inside its macro's band but not
# at its own pin, which left flops up to 340 um from the macro's data
# pin. Each one is put at the foot of its pin and held there, since the
# macro's read data leaves only 0.2 to 0.3 ns for the wire.
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {.u_macro {}} [plain_name $inst]] $inst
  }
}

set capture {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.rd_data\[(\d+)\]\$} [plain_name $inst] -> wrapper bit]
      || ![dict exists $macros $wrapper] || [$inst getGroup] eq "NULL"
      || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [[dict get $macros $wrapper] findITerm "A_DOUT\[$bit\]"]
  lassign [$pin getAvgXY] found pin_x pin_y
  set band   [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set y [expr {min(max($pin_y, [$band yMin]), [$band yMax] - $height)}]
  $inst setLocation [expr {$pin_x - $width / 2}] $y
  lappend capture $inst
}
puts "place: [llength $capture] capture flops set at their data pins"

detailed_placement
foreach inst $capture {
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
gather_read_gates

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

# Spares are placed after the chains are stitched, so that no spare
# flop joins a chain, and after repair, so that only the last
# legalization sees them. Clusters placed before repair changed the
# reset tree enough that the repair at global routing was taken back
# and left recovery 1.5 ns short.
source flow/spares.tcl

detailed_placement
check_placement

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage

# ====================================================================
# timing.tcl
# Record and lane timing on extracted wires
# ====================================================================

source flow/common.tcl
source flow/views.tcl

# --------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------

# Worst slack and failing count of one group of port paths
proc report_port_group {name delay corner args} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 \
    -endpoint_path_count 1 {*}$args]
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    error "timing: no $delay paths for $name"
  }
  puts [format "ports %-14s %-5s %-5s worst %7.3f ns  failing %3d of %3d" \
    $name $delay $corner $worst $failing [llength $ends]]
}

# --------------------------------------------------------------------
# Database and parasitics
# --------------------------------------------------------------------

read_db $::env(INPUT_ODB)
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The base's corner copies are read as they stand, so that its build
# folder is left untouched.
if {$::env(INPUT_SPEF) eq ""} {
  set spef [file rootname $::env(INPUT_ODB)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_parasitics $spef
} else {
  set base [file rootname $::env(INPUT_SPEF)]
  read_spef -corner slow ${base}_slow.spef
  read_spef -corner fast ${base}_fast.spef
}

# --------------------------------------------------------------------
# Port paths
# --------------------------------------------------------------------

set record_out [get_ports {rec_valid rec_data*}]
set lanes      [get_ports {pix_valid* pix_sof* pix_data*}]

puts "port paths of [file tail $::env(INPUT_ODB)] under [file tail $::env(TIMING_SDC)]"
report_port_group record_out max slow -to $record_out
report_port_group rec_ready  max slow -from [get_ports rec_ready]
report_port_group lanes      max slow -from $lanes
report_port_group record_out min fast -to $record_out
report_port_group rec_ready  min fast -from [get_ports rec_ready]
report_port_group lanes      min fast -from $lanes

# The worst transition at a record pin, which the slow corner sets
set worst 0.0
set worst_port ""
foreach port $record_out {
  set slew [get_property $port slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_port [get_full_name $port]
  }
}
puts [format "ports %-14s slew  slow  worst %7.3f ns  at %s" record_out $worst $worst_port]

# Worst path of each group, so that recovery stands apart from setup
foreach {delay corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    puts [format "design %-3s %-4s worst %7.3f ns  to %s" $delay $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

report_checks -path_delay max -corner slow -to $record_out -fields {slew cap fanout}
report_checks -path_delay max -corner slow -from [get_ports rec_ready]
report_checks -path_delay max -corner slow -from $lanes

# --------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------

report_corners
report_design_area

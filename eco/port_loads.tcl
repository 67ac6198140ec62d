# ====================================================================
# port_loads.tcl
# Port transitions and input loads of a routed revision
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# --------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------

# Outputs give their worse edge's transition at the mode's load, and
# inputs the capacitance of their net, wire and pins together.
set corner [sta::cmd_corner]
set out [open $::env(PORT_LOADS) w]
puts $out "port\tdirection\tvalue"
set count 0
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
  set slew [expr {max([get_property [get_ports $port] slew_max_rise], [get_property [get_ports $port] slew_max_fall])}]
  puts $out [format "%s\toutput\t%.4f" $port $slew]
  incr count
}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
  set net [get_property [get_ports $port] net]
  if {$net eq ""} {
    error "port loads: input $port has no net"
  }
  set capacitance [expr {[$net capacitance $corner max] * 1e15}]
  puts $out [format "%s\tinput\t%.2f" $port $capacitance]
  incr count
}
close $out
puts "port loads: $count ports written to $::env(PORT_LOADS)"

# ====================================================================
# port_timing.tcl
# Flat port timing of the routed block at one corner
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The model's port checks leave out clock uncertainty, which the top
# level sets for itself.
set_clock_uncertainty 0 [all_clocks]

# --------------------------------------------------------------------
# Clock of each port
# --------------------------------------------------------------------

# Each port's clock is the one of its own constraint. The port delay is
# then moved to 0 against that clock at the pin, as the model counts.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max]
  } else {
    set ends [find_timing_paths -to $port -path_delay max]
  }
  if {[llength $ends] == 0} {
    continue
  }
  set clock [get_full_name [get_property [lindex $ends 0] [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
  if {$direction eq "input"} {
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
  } else {
    unset_output_delay -clock $clock $port
    set_output_delay 0 -clock $clock $port
  }
  lappend ports [list $name $direction $clock $port]
}

# --------------------------------------------------------------------
# Input checks
# --------------------------------------------------------------------

# Setup is the time before the clock edge at the port by which data must
# be there, and hold the time after it that data must stay. Both keep
# the 5% derates, as the model's checks do.
set out [open $::env(PORT_TIMING) w]
puts $out "port\tdirection\tclock\titem\tns"
foreach entry $ports {
  lassign $entry name direction clock port
  if {$direction ne "input"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach {item delay} {setup max hold min} {
    set ends [find_timing_paths -from $port -path_delay $delay]
    if {[llength $ends] == 0} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set value [expr {$item eq "setup" ? $period - $slack : -$slack}]
    puts $out [format "%s\t%s\t%s\t%s\t%.5f" $name $direction $clock $item $value]
  }
}

# --------------------------------------------------------------------
# Output delays
# --------------------------------------------------------------------

# The model's output arcs carry no derate, since the top level applies
# its own to them.
unset_timing_derate
foreach entry $ports {
  lassign $entry name direction clock port
  if {$direction ne "output"} {
    continue
  }
  foreach {item delay} {late max early min} {
    set ends [find_timing_paths -to $port -path_delay $delay]
    if {[llength $ends] == 0} {
      continue
    }
    set arrival [get_property [lindex $ends 0] arrival]
    puts $out [format "%s\t%s\t%s\t%s\t%.5f" $name $direction $clock $item $arrival]
  }
}
close $out
puts "port timing: [llength $ports] ports written to $::env(PORT_TIMING)"

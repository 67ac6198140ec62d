# ====================================================================
# clock_tree_report.tcl
# Clock insertion delay and skew at one corner
# ====================================================================

# --------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock report: $name is not set"
  }
  return $default
}

proc limit {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value] || $value <= 0} {
    error "clock report: $name is not a positive number: $value"
  }
  return $value
}

set corner        [setting CLOCK_CORNER]
set max_insertion [limit CLOCK_MAX_INSERTION 3.0]
set max_skew      [limit CLOCK_MAX_SKEW 0.6]
set report_file   [setting CLOCK_REPORT]
set report        [open $report_file w]

proc say {text} {
  puts $text
  puts $::report $text
}

# --------------------------------------------------------------------
# Layout and the views of one corner
# --------------------------------------------------------------------

set database [setting CLOCK_ODB]
if {![file readable $database]} {
  error "clock report: no database $database"
}
read_db $database

# The flow's own view reader also sets the wire model of its estimates,
# so it is given this corner's libraries in place of the slow ones.
set libraries [setting CLOCK_LIBS]
foreach library $libraries {
  if {![file readable $library]} {
    error "clock report: no $corner library $library"
  }
}
source flow/common.tcl
set ::env(SLOW_LIB_FILES) $libraries
read_timing_views

set ::clock_tree_built 1
read_sdc [setting FLOW_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# A database with detailed wires is extracted unless a SPEF of this
# corner is given. Before routing the wires are estimated from the
# placement, as the clock tree stage does. Note that the trunk's nets
# are signal nets, so the signal wire model counts for the clock too.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    error "clock report: no SPEF $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set wires "SPEF [file tail $::env(CLOCK_SPEF)]"
} elseif {$routed} {
  set rules [setting RCX_RULES]
  if {![file readable $rules]} {
    error "clock report: no extraction rules $rules"
  }
  set spef [file rootname $report_file].spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Unused macro outputs and tie cells have no parasitics, but a clock
# net without them would be timed as an ideal wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "clock report: unparsed line of the annotation report: $line"
  }
  if {[sta::is_clock $pin]} {
    error "clock report: clock driver $name has no parasitics"
  }
  incr listed
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $listed} {
  error "clock report: the annotation report lists $listed of its unannotated drivers"
}

# Insertion delay and skew belong to the tree as built, so the OCV
# derates of the constraints are taken off. With them, the skew would
# hold the gap between early and late derates as well.
unset_timing_derate

# --------------------------------------------------------------------
# Clock pins
# --------------------------------------------------------------------

# Every macro clock port that exists (a single-port macro has A_CLK
# only). The BIST clocks are tied off and are left out.
set macro_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set cell [sta::db_inst_to_sta $inst]
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    error "clock report: no $corner timing view for macro [get_full_name $cell]"
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "name == A_CLK || name == B_CLK"]
  if {$clock_pins eq ""} {
    error "clock report: macro [get_full_name $cell] has no A_CLK or B_CLK"
  }
  lappend macro_pins {*}$clock_pins
}
if {$macro_count == 0} {
  error "clock report: no macro in $database"
}

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
if {$register_pins eq ""} {
  error "clock report: no register clock pin in $database at the $corner corner"
}

# The arrival of the active edge at each pin, less the time of that
# edge at the source. Registers on a falling edge use the fall
# arrival. A pin reached by no clock or by two is failed, because its
# insertion delay has no single meaning.
set falling {}
foreach clock [all_clocks] {
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
}

# Spare flops have their clock pin tied low and must stay off every
# tree, so they are counted apart and failed if a clock reaches them.
set sinks          {}
set unclocked      {}
set spares         0
set clocked_spares {}
set spare_pattern  [setting SPARE_PATTERN spare_*]
foreach {kind pins} [list register $register_pins macro $macro_pins] {
  foreach pin $pins {
    set name   [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[string match $spare_pattern $name]} {
      if {[llength $clocks] == 0} {
        incr spares
      } else {
        lappend clocked_spares $name
      }
      continue
    }
    if {[llength $clocks] != 1} {
      lappend unclocked "$name ([llength $clocks] clocks)"
      continue
    }
    set clock [lindex $clocks 0]
    if {[dict exists $falling $name]} {
      set arrival [get_property $pin arrival_max_fall]
      set edge    [lindex [$clock waveform] 1]
    } else {
      set arrival [get_property $pin arrival_max_rise]
      set edge    [lindex [$clock waveform] 0]
    }
    if {![string is double -strict $arrival]} {
      error "clock report: unparsed arrival '$arrival' at $name"
    }
    set latency [expr {$arrival - [sta::time_sta_ui $edge]}]
    dict lappend sinks [get_name $clock] [list $latency $kind $name]
  }
}

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

say "Clock tree at the $corner corner, [file tail $database], $wires, without derates"
say ""
say [format "%-9s %7s %9s %7s %9s %9s %9s %9s" \
  Clock Sinks Registers Macros "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)"]
say [string repeat - 75]

set failed 0
set verdicts {}
foreach clock_name [setting CLOCK_NAMES "clk apb_clk"] {
  if {![dict exists $sinks $clock_name]} {
    lappend verdicts "FAIL sinks $clock_name $corner: no register or macro clock pin is reached by $clock_name"
    incr failed
    continue
  }
  set ordered  [lsort -real -index 0 [dict get $sinks $clock_name]]
  set earliest [lindex $ordered 0]
  set latest   [lindex $ordered end]
  set total    0.0
  set macros   0
  foreach sink $ordered {
    set total [expr {$total + [lindex $sink 0]}]
    if {[lindex $sink 1] eq "macro"} {
      incr macros
    }
  }
  set count [llength $ordered]
  set mean  [expr {$total / $count}]
  set skew  [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  say [format "%-9s %7d %9d %7d %9.3f %9.3f %9.3f %9.3f" $clock_name $count \
    [expr {$count - $macros}] $macros [lindex $earliest 0] $mean [lindex $latest 0] $skew]

  set insertion_ok [expr {[lindex $latest 0] <= $max_insertion}]
  set skew_ok      [expr {$skew <= $max_skew}]
  lappend verdicts [format "%s insertion %s %s: %.3f ns at %s, limit %.2f ns" \
    [expr {$insertion_ok ? "PASS" : "FAIL"}] $clock_name $corner [lindex $latest 0] [lindex $latest 2] $max_insertion]
  lappend verdicts [format "%s skew %s %s: %.3f ns from %s to %s, limit %.2f ns" \
    [expr {$skew_ok ? "PASS" : "FAIL"}] $clock_name $corner $skew [lindex $earliest 2] [lindex $latest 2] $max_skew]
  incr failed [expr {!$insertion_ok + !$skew_ok}]
}

if {$clocked_spares ne ""} {
  lappend verdicts "FAIL spares $corner: [llength $clocked_spares] spare clock pins reached by a clock, such as [lindex $clocked_spares 0]"
  incr failed
} else {
  lappend verdicts "PASS spares $corner: $spares spare flops, none on a clock"
}

if {$unclocked ne ""} {
  lappend verdicts "FAIL sinks $corner: [llength $unclocked] clock pins without exactly one clock, such as [lindex $unclocked 0]"
  incr failed
}

say ""
foreach line $verdicts {
  say $line
}
say "clock report $corner: [expr {$failed ? "failed $failed checks" : "passed"}]"
close $report

if {$failed} {
  exit 1
}

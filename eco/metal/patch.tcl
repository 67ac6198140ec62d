# ====================================================================
# patch.tcl
# Byte offset refusal wired from spare cells
# ====================================================================

source flow/common.tcl
source flow/views.tcl

# --------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

# Spare cells and their tie nets are dont_touch in the base, so both
# are released before a pin moves.
proc wire_pin {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::used_cells [$inst getName]
}

proc revision_tie {bit value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name $inst] eq "u_apb_regs.g_revision\[$bit\].u_revision_bit.u_tie_$value"} {
      return $inst
    }
  }
  error "metal: no tie $value cell of revision bit $bit"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal: net $name exists"
  }
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets behind a pin, back to registers, macros and ports
proc fanin_nets {iterm} {
  set seen [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  return $seen
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc logic_value {net} {
  sta::pin_sim_logic_value [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
}

proc address_hold {} {
  estimate_parasitics -placement
  set path [find_timing_paths -path_delay min -from [get_ports {apb_addr[0] apb_addr[1]}] -corner fast]
  if {$path eq ""} {
    error "metal: no hold path from apb_addr\[1:0\]"
  }
  get_property $path slack
}

# --------------------------------------------------------------------
# Base database
# --------------------------------------------------------------------

open_routing_stage
set block [ord::get_db_block]

set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}
set base_cells [llength [$block getInsts]]
set used_cells {}

# --------------------------------------------------------------------
# Access error
# --------------------------------------------------------------------

# The error term is the last net shared by the fan-in of the error
# response register and of every clock gate that a write opens, and
# not by the ready register, whose input is the access alone.
set response_flop [get_fanin -to [get_ports apb_slverr] -startpoints_only -only_cells]
set ready_flop    [get_fanin -to [get_ports apb_ready] -startpoints_only -only_cells]
if {[llength $response_flop] != 1 || [llength $ready_flop] != 1} {
  error "metal: apb_slverr or apb_ready is not driven by one register"
}
set response_flop [sta::sta_to_db_inst $response_flop]
set ready_flop    [sta::sta_to_db_inst $ready_flop]

set shared [fanin_nets [$response_flop findITerm D]]
set write_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs\.(g_staging\[\d+\]\.u_clock_gate_staging|u_clock_gate_held)\.} [plain_name $inst]]} {
    lappend write_gates $inst
    set cone [fanin_nets [$inst findITerm GATE]]
    dict for {name net} $shared {
      if {![dict exists $cone $name]} {
        dict unset shared $name
      }
    }
  }
}
if {[llength $write_gates] != 4} {
  error "metal: found [llength $write_gates] write clock gates, not 4"
}
dict for {name net} [fanin_nets [$ready_flop findITerm D]] {
  dict unset shared $name
}

# Of the shared nets, the error term is the one that all the others feed
set error_net ""
dict for {name net} $shared {
  set cone [fanin_nets [lindex [input_loads $net] 0]]
  set behind 0
  dict for {other unused} $shared {
    if {$other ne $name && [dict exists $cone $other]} {
      incr behind
    }
  }
  if {$behind == [dict size $shared] - 1} {
    if {$error_net ne ""} {
      error "metal: two candidates for the error term, $error_net and $name"
    }
    set error_net $net
  }
}
if {$error_net eq ""} {
  error "metal: no net carries the error term alone"
}

# Polarity from constant propagation: a read of ID is never refused, a
# write to ID always is.
set_case_analysis 0 [get_ports {apb_addr[*] apb_write}]
set on_read [logic_value $error_net]
set_case_analysis 1 [get_ports apb_write]
set on_write [logic_value $error_net]
unset_case_analysis [get_ports {apb_addr[*] apb_write}]
if {"$on_read$on_write" eq "10"} {
  set polarity accept
} elseif {"$on_read$on_write" eq "01"} {
  set polarity error
} else {
  error "metal: [$error_net getName] reads $on_read on an ID read and $on_write on an ID write"
}
set error_loads [input_loads $error_net]
puts "metal: error term [$error_net getName] ($polarity when high), [llength $error_loads] loads"
foreach load $error_loads {
  puts "metal:   load [[$load getInst] getName]/[[$load getMTerm] getName]"
}

# --------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  }
}

# Pins that Metal2 of the base shuts in cannot be reached without
# moving held wires, so no cell with such a pin is used.
set shut [dict create]
set file [open $::env(METAL_SHUT_PINS)]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set shut $line 1
  }
}
close $file

proc pins_open {cells roles_pins} {
  foreach {role pins} $roles_pins {
    foreach pin $pins {
      if {[dict exists $::shut "[[dict get $cells $role] getName]/$pin"]} {
        return 0
      }
    }
  }
  return 1
}

proc cluster_centre {cells} {
  set points {}
  dict for {role inst} $cells {
    lappend points [$inst getLocation]
  }
  centre $points
}

proc by_distance {x y} {
  set order {}
  dict for {index cells} $::clusters {
    lassign [cluster_centre $cells] cx cy
    lappend order [list $index [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  lsort -real -index 1 $order
}

set points {}
foreach iterm [$error_net getITerms] {
  lappend points [lrange [$iterm getAvgXY] 1 2]
}
lassign [centre $points] patch_x patch_y
set order [by_distance $patch_x $patch_y]
set logic_pins {nor0 {A B Y} nand0 {A B Y} inv0 {A Y} mux0 {A0 X}}
set logic_index ""
foreach entry $order {
  if {[pins_open [dict get $clusters [lindex $entry 0]] $logic_pins]} {
    lassign $entry logic_index logic_distance
    break
  }
}
if {$logic_index eq ""} {
  error "metal: no spare cluster has open NOR, NAND, inverter and mux pins"
}
set order [lsearch -all -inline -not -index 0 $order $logic_index]
set buffer_clusters {}
set logic [dict get $clusters $logic_index]
puts [format "metal: patch at %.1f %.1f um, logic from spare cluster %s at %.1f um" \
  [to_um $patch_x] [to_um $patch_y] $logic_index [to_um $logic_distance]]

# --------------------------------------------------------------------
# Logic
# --------------------------------------------------------------------

# Every input port meets a buffer first, as the base's ports do. The
# byte offset bits take the spare buffers nearest their pins.
set address_nets {}
foreach bit {0 1} {
  set port [$block findBTerm "apb_addr\[$bit\]"]
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set buffer ""
  foreach entry [by_distance $pin_x $pin_y] {
    set index [lindex $entry 0]
    set cells [dict get $clusters $index]
    if {$index ni $buffer_clusters && [pins_open $cells {buf0 {A X}}]} {
      set buffer [dict get $cells buf0]
      lappend buffer_clusters $index
      break
    }
  }
  if {$buffer eq ""} {
    error "metal: no spare buffer with open pins for apb_addr\[$bit\]"
  }
  wire_pin $buffer A [$port getNet]
  set net [new_net metal_address_$bit]
  wire_pin $buffer X $net
  lappend address_nets $net
  puts "metal: apb_addr\[$bit\] buffered by [$buffer getName]"
}

# aligned = NOR(apb_addr[1:0]) gates the accept term, so that a byte
# offset reads as a refused access at every load of the old term.
set aligned [new_net metal_aligned]
wire_pin [dict get $logic nor0] A [lindex $address_nets 0]
wire_pin [dict get $logic nor0] B [lindex $address_nets 1]
wire_pin [dict get $logic nor0] Y $aligned

set gate_out  [new_net metal_gate]
set result    [new_net metal_result]
if {$polarity eq "accept"} {
  wire_pin [dict get $logic nand0] A $error_net
  wire_pin [dict get $logic nand0] Y $gate_out
  wire_pin [dict get $logic inv0] A $gate_out
  wire_pin [dict get $logic inv0] Y $result
} else {
  wire_pin [dict get $logic inv0] A $error_net
  wire_pin [dict get $logic inv0] Y $gate_out
  wire_pin [dict get $logic nand0] A $gate_out
  wire_pin [dict get $logic nand0] Y $result
}
foreach load $error_loads {
  $load disconnect
  $load connect $result
}

# --------------------------------------------------------------------
# Hold delay
# --------------------------------------------------------------------

# The byte offset bits had no path in the base, so their hold delay is
# built from spare cells between the NOR and the gate, one stage at a
# time from the nearest clusters. A stage keeps the polarity: a mux
# with its select tied low, or two gates used as inverters with their
# other inputs tied to the cluster's own tie cells.
set stage_kinds {
  {mux0}
  {inv0 inv1}
  {nand0 nand1}
  {nor0 nor1}
  {aoi0 aoi1}
}

proc invert_pins {cells role} {
  switch -glob $role {
    inv*  { return [list A Y {}] }
    nand* { return [list A Y [list B [dict get $cells high1] L_HI]] }
    nor*  { return [list A Y [list B [dict get $cells low1] L_LO]] }
    aoi*  { return [list B1 Y [list A1 [dict get $cells low1] L_LO]] }
  }
}

proc stage_pins {kind} {
  switch -glob [lindex $kind 0] {
    mux*  { return {A0 X} }
    inv*  { return {A Y} }
    nand* { return {A B Y} }
    nor*  { return {A B Y} }
    aoi*  { return {A1 B1 Y} }
  }
}

set stages [list [list $logic_index mux0]]
foreach entry $order {
  set cells [dict get $clusters [lindex $entry 0]]
  foreach kind $stage_kinds {
    set roles_pins {}
    foreach role $kind {
      lappend roles_pins $role [stage_pins $role]
    }
    if {[pins_open $cells $roles_pins]} {
      lappend stages [list [lindex $entry 0] $kind]
    }
  }
}

# The gate's input follows the chain's tail while the chain grows
set gate_pin [[dict get $logic nand0] findITerm B]
[dict get $logic nand0] setDoNotTouch 0
[$gate_pin getNet] setDoNotTouch 0
$gate_pin disconnect
set hold_target $::env(METAL_HOLD_TARGET)
set signal $aligned
set used_stages {}
foreach stage $stages {
  $gate_pin connect $signal
  set slack [address_hold]
  puts [format "metal: %d hold stages, address hold slack %.3f ns at the fast corner" [llength $used_stages] $slack]
  if {$slack >= $hold_target} {
    break
  }
  $gate_pin disconnect

  lassign $stage index kind
  set cells [dict get $clusters $index]
  if {$kind eq "mux0"} {
    wire_pin [dict get $cells mux0] A0 $signal
    set signal [new_net metal_delay_${index}_mux0]
    wire_pin [dict get $cells mux0] X $signal
  } else {
    foreach role $kind {
      lassign [invert_pins $cells $role] in out tie
      if {[llength $tie]} {
        lassign $tie pin tie_cell tie_pin
        wire_pin [dict get $cells $role] $pin [[$tie_cell findITerm $tie_pin] getNet]
      }
      wire_pin [dict get $cells $role] $in $signal
      set signal [new_net metal_delay_${index}_$role]
      wire_pin [dict get $cells $role] $out $signal
    }
  }
  lappend used_stages $stage
}
if {[$gate_pin getNet] eq "NULL"} {
  error "metal: out of spare stages for hold"
}

# --------------------------------------------------------------------
# Revision bits
# --------------------------------------------------------------------

# Each bit's loads go to the tie cell of the revision's value. Held
# Metal2 over that cell's pin is routed again with the changed nets.
set tie_covers [dict create]
set file [open $::env(METAL_TIE_COVERS)]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set tie_covers [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
set released {}

set revision $::env(METAL_REVISION)
for {set bit 0} {$bit < 8} {incr bit} {
  set high [revision_tie $bit high]
  set low  [revision_tie $bit low]
  set want [expr {($revision >> $bit) & 1}]
  set from [expr {$want ? $low : $high}]
  set to   [expr {$want ? $high : $low}]
  set from_net NULL
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      set from_net [$iterm getNet]
    }
  }
  if {$from_net eq "NULL" || ![llength [input_loads $from_net]]} {
    continue
  }
  set to_pin [expr {$want ? "L_HI" : "L_LO"}]
  set to_net [[$to findITerm $to_pin] getNet]
  if {$to_net eq "NULL"} {
    set to_net [new_net metal_revision_$bit]
    $to setDoNotTouch 0
    [$to findITerm $to_pin] connect $to_net
    $to setDoNotTouch 1
  }
  $from_net setDoNotTouch 0
  $to_net setDoNotTouch 0
  foreach load [input_loads $from_net] {
    $load disconnect
    $load connect $to_net
  }
  puts "metal: revision bit $bit moved to [$to getName]"

  set key "[plain_name $to]/$to_pin"
  if {[dict exists $tie_covers $key]} {
    foreach name [dict get $tie_covers $key] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "metal: no net $name over $key"
      }
      lappend released $name
      puts "metal:   net $name over $key is routed again"
    }
  }
}

# --------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------

foreach name [lsort -unique $used_cells] {
  [find_cell $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
if {[llength [$block getInsts]] != $base_cells} {
  error "metal: the cell count changed from $base_cells to [llength [$block getInsts]]"
}

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]
      || $name in $released} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set out [open $::env(RESULT_DIR)/changed_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
puts "metal: [llength [lsort -unique $used_cells]] spare cells used, [llength $changed] nets changed"
foreach stage $used_stages {
  puts "metal:   hold stage $stage"
}
foreach name [lsort -unique $used_cells] {
  lassign [[find_cell $name] getLocation] x y
  puts [format "metal:   %-22s %-16s at %7.1f %7.1f um, %6.1f um from the patch" $name \
    [[[find_cell $name] getMaster] getName] [to_um $x] [to_um $y] [to_um [expr {abs($x - $patch_x) + abs($y - $patch_y)}]]]
}

puts "after the patch"
report_checks -path_delay min -from [get_ports {apb_addr[0] apb_addr[1]}] -corner fast -digits 3
report_checks -path_delay max -from [get_ports {apb_addr[0] apb_addr[1]}] -corner slow -digits 3 -format end

write_def $::env(RESULT_DEF)

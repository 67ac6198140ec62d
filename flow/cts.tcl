# ====================================================================
# cts.tcl
# Clock trunk, trees below its taps, repair
# ====================================================================

source flow/common.tcl

read_db $::env(INPUT_ODB)
read_timing_views
read_flow_constraints

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [to_um $x] [to_um $y]
}

# A trunk buffer at x y that takes over the given load pins
proc trunk_buffer {name pins point} {
  insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $pins \
    -location $point -buffer_name $name -net_name $name
}

# Sinks split in two halves of equal register count across the longer
# side of their box, again and again, until there are 2^levels groups.
# Each entry holds a list of clock pins that stay together, its place
# and the registers behind those pins.
proc split_sinks {sinks levels} {
  if {$levels == 0} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set total 0
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
    incr total [lindex $sink 3]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set count 0
  set half  0
  foreach sink $sorted {
    if {2 * $count >= $total} {
      break
    }
    incr count [lindex $sink 3]
    incr half
  }
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
         [split_sinks [lrange $sorted $half end] [expr {$levels - 1}]]
}

# Whether x y lies in a placement row
proc in_rows {x y} {
  set row [expr {int(floor(($y - $::rows_base) / $::row_height))}]
  if {![dict exists $::row_spans $row]} {
    return 0
  }
  foreach {low high} [dict get $::row_spans $row] {
    if {$x >= $low && $x <= $high} {
      return 1
    }
  }
  return 0
}

# Whether a buffer may stand at x y: in a row and outside the regions,
# which are closed to cells of other groups
proc free_place {x y} {
  if {![in_rows $x $y]} {
    return 0
  }
  foreach box $::region_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - 5.0 && $x <= $x2 + 5.0 && $y >= $y1 - 5.0 && $y <= $y2 + 5.0} {
      return 0
    }
  }
  return 1
}

# The nearest free place to the given point
proc row_point {point} {
  lassign $point x y
  if {[free_place $x $y]} {
    return $point
  }
  for {set radius 5.0} {$radius <= 500.0} {set radius [expr {$radius + 5.0}]} {
    for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + 5.0}]} {
      set dy [expr {$radius - abs($dx)}]
      foreach sign {1 -1} {
        if {[free_place [expr {$x + $dx}] [expr {$y + $sign * $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $sign * $dy}]]
        }
      }
    }
  }
  error "cts: no row near $point"
}

# Length of the Manhattan way from a to b that runs outside the rows,
# over macros and their halos, where the lower layers are blocked.
# Either bend counts, whichever leaves less outside.
proc way_outside {a b} {
  lassign $a ax ay
  lassign $b bx by
  set best 1e30
  foreach corner [list [list $ax $by] [list $bx $ay]] {
    set outside 0.0
    foreach {from to} [list $a $corner $corner $b] {
      set length [distance $from $to]
      set samples [expr {int($length / 10.0)}]
      for {set sample 0} {$sample < $samples} {incr sample} {
        set share [expr {($sample + 0.5) / $samples}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        if {![in_rows $x $y]} {
          set outside [expr {$outside + 10.0}]
        }
      }
    }
    set best [expr {min($best, $outside)}]
  }
  return $best
}

proc chain_outside {points} {
  set outside 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set outside [expr {$outside + [way_outside $from $to]}]
  }
  return $outside
}

# Points at the given distances along the Manhattan way from a to b,
# vertical leg first or horizontal leg first, whichever runs less over
# macros
proc points_along {a b distances} {
  lassign $a ax ay
  lassign $b bx by
  set best {}
  set best_outside 1e30
  foreach order {vertical horizontal} {
    set points {}
    foreach along $distances {
      if {$order eq "vertical"} {
        set first [expr {abs($by - $ay)}]
        if {$along <= $first} {
          set point [list $ax [expr {$ay + ($by > $ay ? $along : -$along)}]]
        } else {
          set point [list [expr {$ax + ($bx > $ax ? 1 : -1) * ($along - $first)}] $by]
        }
      } else {
        set first [expr {abs($bx - $ax)}]
        if {$along <= $first} {
          set point [list [expr {$ax + ($bx > $ax ? $along : -$along)}] $ay]
        } else {
          set point [list $bx [expr {$ay + ($by > $ay ? 1 : -1) * ($along - $first)}]]
        }
      }
      lappend points $point
    }
    set outside [chain_outside [concat [list $a] $points [list $b]]]
    foreach point $points {
      if {![free_place {*}$point]} {
        set outside [expr {$outside + 1000.0}]
      }
    }
    if {$outside < $best_outside} {
      set best $points
      set best_outside $outside
    }
  }
  return $best
}

# Buffer places from the hub to a tap for a branch of the given length,
# one every step. A tap nearer than that is reached by way of a turning
# point, so that every wire of the branch is about one step long.
proc branch_points {hub tap length stages} {
  set step   [expr {$length / ($stages + 1)}]
  set direct [distance $hub $tap]
  if {$direct >= $length - 1.0} {
    set distances {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      lappend distances [expr {$stage * $step}]
    }
    return [points_along $hub $tap $distances]
  }

  # Turning point, a buffer place itself, that makes the way about one
  # branch long. Each leg is cut in equal steps. Wire over macros counts
  # ten times, then the miss in step length.
  set best  {}
  set score 1e30
  for {set x $::core_x1} {$x <= $::core_x2} {set x [expr {$x + 20.0}]} {
    for {set y $::core_y1} {$y <= $::core_y2} {set y [expr {$y + 20.0}]} {
      set turn   [list $x $y]
      set to_hub [distance $turn $hub]
      set to_tap [distance $turn $tap]
      if {abs($to_hub + $to_tap - $length) > 100.0 || ![free_place $x $y]} {
        continue
      }
      set m [expr {min($stages, max(1, int(round($to_hub / $step))))}]
      set points [turn_points $hub $tap $turn $m $stages]
      set chain  [concat [list $hub] $points [list $tap]]
      set miss   0.0
      foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        set miss [expr {$miss + abs([distance $from $to] - $step)}]
      }
      set candidate [expr {10.0 * [chain_outside $chain] + $miss}]
      foreach point $points {
        if {![free_place {*}$point]} {
          set candidate [expr {$candidate + 1e4}]
        }
      }
      if {$candidate < $score} {
        set score $candidate
        set best  $points
      }
    }
  }
  if {$best eq ""} {
    error "cts: no turning point for the branch from $hub to $tap"
  }
  return $best
}

proc turn_points {hub tap turn m stages} {
  set step [expr {[distance $hub $turn] / $m}]
  set distances {}
  for {set stage 1} {$stage < $m} {incr stage} {
    lappend distances [expr {$stage * $step}]
  }
  set points [concat [points_along $hub $turn $distances] [list $turn]]
  set step [expr {[distance $turn $tap] / ($stages + 1 - $m)}]
  set distances {}
  for {set stage [expr {$m + 1}]} {$stage <= $stages} {incr stage} {
    lappend distances [expr {($stage - $m) * $step}]
  }
  concat $points [points_along $turn $tap $distances]
}

# Clock gates whose clock pin is on the net, by the library's own flag
proc net_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

proc is_gate {inst} {
  get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] is_clock_gate
}

proc is_buffer {inst} {
  get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] is_buffer
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc load_count {net} {
  llength [input_pins $net]
}

proc pin_arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  expr {$total / max(1, [llength $iterms])}
}

# Clock pins below a net, through buffers but not through gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      set sinks [concat $sinks [clock_sinks [output_net [$iterm getInst]]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Register and macro clock pins below a net, through buffers and gates
proc register_sinks {net} {
  set sinks {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_gate $inst]} {
      set sinks [concat $sinks [register_sinks [output_net $inst]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Nets below a net, through buffers
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [input_pins $net] {
    if {[is_buffer [$iterm getInst]]} {
      set nets [concat $nets [tree_nets [output_net [$iterm getInst]]]]
    }
  }
  return $nets
}

# The regions are closed to cells outside their groups, so the builder
# leaves the tree cells of fenced registers outside the fence, up to
# 800 um from them, and the output stage's tree came out 0.2 ns uneven.
# From the leaves up, each tree cell whose loads all lie in one region
# joins it, at the centre of its loads. The trunk stays where it is.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined {}
  set moved  1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
          || [$inst getPlacementStatus] eq "FIRM" || [dict exists $joined $inst]} {
        continue
      }
      set groups {}
      set points {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $joined $load] || [[$load getMaster] isSequential]} {
          lappend groups [$load getGroup]
        } else {
          lappend groups NULL
        }
        lappend points [pin_location $iterm]
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
        continue
      }
      set group [lindex $groups 0]
      if {[$inst getGroup] ne $group} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
      }
      lassign [centre $points] x y
      $inst setLocation [to_dbu $x] [to_dbu $y]
      dict set joined $inst 1
      incr moved
    }
  }
  detailed_placement
  puts "cts: [dict size $joined] tree cells set among their loads in their regions"
}

# --------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------

set core      [$block getCoreArea]
set core_x1   [to_um [$core xMin]]
set core_y1   [to_um [$core yMin]]
set core_x2   [to_um [$core xMax]]
set core_y2   [to_um [$core yMax]]
set rows_base $core_y1
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [to_um [expr {[$box yMax] - [$box yMin]}]]
  set index [expr {int(round(([to_um [$box yMin]] - $rows_base) / $row_height))}]
  dict lappend row_spans $index [to_um [$box xMin]] [to_um [$box xMax]]
}

# --------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------

# The tree builder gives macro clock pins a shallower tree of their
# own, which clocked the label tables 0.2 to 0.4 ns before their strip.
# The pins leave the clock net here and join the free-running tree at
# the level of their read data capture flops once the tree is built.
set clock_net  [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
  }
}
dict for {macro pins} $macro_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# --------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------

# The sinks (registers and clock gates) are split by place into groups
# of equal register count, one tap at the centre of each. A gate counts
# the registers behind it, because the tree builder takes those as the
# sinks of its tap. Counted by pins, the output stage's tap held over
# five times the registers of a strip's, and its tree came out 11
# levels deep against 4 to 9. Equal groups give trees of about the same
# depth below every tap, whatever unit the sinks belong to. The read
# data capture flops of each macro stay in one group, so that the macro
# can be clocked with all of them.
proc capture_flops {macro} {
  set wrapper [string map {.u_macro {}} [plain_name $macro]]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $wrapper.rd_data\[ [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "cts: no capture flop found for [plain_name $macro]"
  }
  return $flops
}

proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    return [llength [register_sinks [output_net $inst]]]
  }
  return 1
}

# A capture flop behind a gate counts by the gate's clock pin
set captured {}
set bundles  {}
dict for {macro pins} $macro_pins {
  set iterms {}
  foreach flop [capture_flops $macro] {
    set iterm [$flop findITerm CLK]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [is_gate $driver]} {
      set iterm [$driver findITerm CLK]
    }
    if {[$iterm getNet] eq $clock_net && ![dict exists $captured $iterm]} {
      dict set captured $iterm 1
      lappend iterms $iterm
    }
  }
  if {[llength $iterms]} {
    set weight 0
    foreach iterm $iterms {
      incr weight [sink_weight $iterm]
    }
    lappend bundles [concat [list $iterms] [centre [lmap iterm $iterms {pin_location $iterm}]] $weight]
  }
}

set sinks $bundles
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![dict exists $captured $iterm]} {
    lassign [pin_location $iterm] x y
    lappend sinks [list [list $iterm] $x $y [sink_weight $iterm]]
  }
}

set taps  {}
set index 0
foreach group [split_sinks $sinks $::env(CTS_TAP_LEVELS)] {
  set pins      {}
  set points    {}
  set registers 0
  foreach sink $group {
    lassign $sink iterms x y weight
    incr registers $weight
    foreach iterm $iterms {
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend points [pin_location $iterm]
    }
  }
  set place [row_point [centre $points]]
  set tap [insert_buffer -buffer_cell $::env(CTS_TAP_CELL) -load_pins $pins \
    -location $place -buffer_name clk_tap_$index -net_name clk_tap_$index]
  lappend taps [list $tap $place $index]
  puts [format "cts: tap %d for %d sinks and %d registers at %.0f %.0f um" $index [llength $pins] $registers {*}$place]
  incr index
}

# --------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------

# The hub stands where its farthest tap is nearest. Every branch from
# the hub has the same number of buffers and the length of the longest
# branch, in equal steps, so that every tap is reached through the same
# matched stages.
set low_sum  1e30
set high_sum -1e30
set low_diff  1e30
set high_diff -1e30
foreach tap $taps {
  lassign [lindex $tap 1] x y
  set low_sum   [expr {min($low_sum, $x + $y)}]
  set high_sum  [expr {max($high_sum, $x + $y)}]
  set low_diff  [expr {min($low_diff, $x - $y)}]
  set high_diff [expr {max($high_diff, $x - $y)}]
}
set sum  [expr {($low_sum + $high_sum) / 2}]
set diff [expr {($low_diff + $high_diff) / 2}]
set hub  [row_point [list [expr {($sum + $diff) / 2}] [expr {($sum - $diff) / 2}]]]

set length 0.0
foreach tap $taps {
  set length [expr {max($length, [distance $hub [lindex $tap 1]])}]
}
set spacing $::env(CTS_TRUNK_SPACING)
set stages  [expr {max(1, int(ceil($length / $spacing)) - 1)}]

set branch_inputs {}
foreach tap $taps {
  lassign $tap load place index
  set name   clk_branch_$index
  set points [branch_points $hub $place $length $stages]
  puts [format "cts: branch %d by %s, %.0f um over macros" $index [join [lmap point $points {format %.0f,%.0f {*}$point}]] \
    [chain_outside [concat [list $hub] $points [list $place]]]]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set load [trunk_buffer ${name}_$stage [get_pins [$load getName]/A] [lindex $points [expr {$stage - 1}]]]
  }
  lappend branch_inputs [get_pins [$load getName]/A]
}
set hub_cell [trunk_buffer clk_hub $branch_inputs $hub]

# From the clk pin north through its lane gap, then to the hub
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin     [list [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {[to_um [$pin_box yMax]] + 10}]]
set rise    [distance $pin $hub]
set steps   [expr {max(1, int(ceil($rise / $spacing)))}]
set distances {}
for {set step 0} {$step < $steps} {incr step} {
  lappend distances [expr {$rise * $step / double($steps)}]
}
set load $hub_cell
set step [expr {$steps - 1}]
foreach point [lreverse [points_along $pin $hub $distances]] {
  set load [trunk_buffer clk_trunk_$step [get_pins [$load getName]/A] $point]
  incr step -1
}
puts [format "cts: trunk of %d buffers to the hub at %.0f %.0f um, %d a branch in steps of %.0f um" \
  $steps {*}$hub $stages [expr {$length / ($stages + 1)}]]

# Trunk cells stand where they were put, and legalization moves them to
# the nearest free sites.
set trunk_cells [get_cells {clk_trunk_* clk_hub* clk_branch_* clk_tap_*}]
detailed_placement
foreach cell $trunk_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

# Wire of each branch stage as placed
foreach tap $taps {
  set inst  [lindex $tap 0]
  set wires {}
  while {![string match clk_hub* [$inst getName]]} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    lappend wires [format %.0f [distance [pin_location [$driver findITerm X]] [pin_location [$inst findITerm A]]]]
    set inst $driver
  }
  puts "cts: [[lindex $tap 0] getName] branch wires from the tap up: $wires um"
}

# --------------------------------------------------------------------
# Trees below the taps
# --------------------------------------------------------------------

set root_nets {}
foreach tap $taps {
  lappend root_nets [output_net [lindex $tap 0]]
}
lappend root_nets [[$block findBTerm apb_clk] getNet]
set gates {}
foreach net $root_nets {
  set gates [concat $gates [net_gates $net]]
}
puts "cts: [llength $gates] clock gates"

proc net_names {nets} {
  lmap net $nets {$net getName}
}

# Leaves stay within the kit's fanout limit of 8, and the skew bound
# keeps the builder from spending skew on timing. The nets behind the
# gates get their trees first. The trees of the taps are built next,
# with the time behind each gate counted, so that gated registers are
# balanced against the rest of their tap.
proc build_trees {nets} {
  clock_tree_synthesis -clk_nets [get_nets [net_names $nets]] -buf_list $::env(CTS_BUF_LIST) \
    -root_buf [lindex $::env(CTS_BUF_LIST) 0] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW)
}

if {[llength $gates]} {
  build_trees [lmap gate $gates {output_net $gate}]
  join_regions
}

# The builder sets the root of a gated tree at the centre of its
# registers, while the gate stays by its enable logic. The output
# stage's counter gates then drove up to 540 um to their roots
# themselves, with 0.35 to 0.6 ns of slew there, and their registers
# came last in the die. Each root now stands beside its gate, so that
# the gate drives one short wire and the root the long one. Roots are
# fixed, so that the joins to regions do not take them back.
set roots {}
foreach gate $gates {
  set loads [input_pins [output_net $gate]]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {[$gate getGroup] ne [$root getGroup]} {
    if {[$root getGroup] ne "NULL"} {
      [$root getGroup] removeInst $root
    }
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $root
    }
  }
  lassign [$gate getLocation] x y
  $root setLocation $x $y
  lappend roots $root
}
detailed_placement
foreach root $roots {
  $root setPlacementStatus FIRM
}
puts "cts: [llength $roots] roots of gated trees set beside their gates"

build_trees $root_nets
join_regions

# --------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------

# The builder balances most gates against their tap. A gate whose
# registers still come out away from the tap's mean moves up the tap's
# tree to the net whose arrival brings them nearest it, where the net
# has room.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The mean of a tap counts the registers behind its gates, not the
# gates' own clock pins, which arrive a gate and a tree earlier.
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set tap_means    {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set gated     [mean_arrival [clock_sinks [output_net $gate]]]
  set at_gate   [pin_arrival $clock_pin]

  set ancestors {}
  set net [$clock_pin getNet]
  while {1} {
    lappend ancestors $net
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver] || [string match clk_tap_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set root [lindex $ancestors end]
  if {![dict exists $tap_means $root]} {
    dict set tap_means $root [mean_arrival [register_sinks $root]]
  }
  set target [dict get $tap_means $root]

  set chosen [$clock_pin getNet]
  set best   [expr {abs($gated - $target)}]
  foreach net [lrange $ancestors 1 end] {
    set earlier [expr {$at_gate - [mean_arrival [input_pins $net]]}]
    set miss [expr {abs($gated - $earlier - $target)}]
    if {[load_count $net] < $fanout_limit && $miss < $best} {
      set best   $miss
      set chosen $net
    }
  }
  if {$chosen ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $chosen
  }
  puts [format "cts: gate %s on %s, its registers at %.3f ns against %.3f ns before the move" \
    [plain_name $gate] [$chosen getName] $gated $target]
}

# Tree cells left without loads by the moves are taken out, from the
# leaves up.
set removed 1
set count   0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
        || [$inst getPlacementStatus] eq "FIRM" || [load_count [$output getNet]]} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    incr count
  }
}
puts "cts: $count tree cells without loads removed"

# --------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------

# A macro's clock pins join a leaf of the free-running tree within
# CTS_MACRO_REACH of the macro, or get a cell of their own at the macro
# on that leaf's parent net, so that the macro is clocked at the level of its
# read data capture flops and never after them. Capture flops behind a
# gate never share their leaf with the macro, whose clock must not stop.
#
# The cell that drives a macro's clock pins is always CTS_MACRO_CELL.
# A leaf of a weaker cell gave the pixel memory of strip 1 a clock slew
# of 0.36 ns once routed, 0.32 ns later than the placement estimate, and
# the slower clock also lengthens the macro's clock-to-output time.
#
# Each trial is timed with the macro on it, since the macro's own wire
# and pins slowed a leaf by up to 0.1 ns, and the latest net that keeps
# the macro CTS_MACRO_ADVANCE before its earliest capture flop is kept.
# Routed, the macros came on average 0.04 ns later against their
# capture flops than the placement estimate gave (up to 0.11 ns), and
# the read path has no other margin.
proc macro_hookup {pins net cell_master place} {
  foreach iterm $pins {
    $iterm connect $net
  }
  if {$cell_master eq ""} {
    return ""
  }
  set macro    [[lindex $pins 0] getInst]
  set sta_pins [lmap iterm $pins {sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]}]
  set cell [insert_buffer -buffer_cell $cell_master -load_pins $sta_pins \
    -location $place -buffer_name clk_macro -net_name clk_macro]
  [ord::get_db_block] findInst [$cell getName]
}

proc macro_unhook {pins cell} {
  foreach iterm $pins {
    $iterm disconnect
  }
  if {$cell ne ""} {
    set net [output_net $cell]
    foreach iterm [$cell getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

proc latest_arrival {iterms} {
  set latest -1e30
  foreach iterm $iterms {
    set latest [expr {max($latest, [pin_arrival $iterm])}]
  }
  return $latest
}

proc earliest_arrival {iterms} {
  set earliest 1e30
  foreach iterm $iterms {
    set earliest [expr {min($earliest, [pin_arrival $iterm])}]
  }
  return $earliest
}

estimate_parasitics -placement

set leaves {}
foreach tap $taps {
  foreach net [lrange [tree_nets [output_net [lindex $tap 0]]] 1 end] {
    dict set leaves $net [list [mean_arrival [input_pins $net]] [pin_location [[net_driver $net] findITerm X]]]
  }
}

# A macro that no net reaches late enough is clocked early, by 0.36 and
# 0.47 ns in one draw, which the skew limit counts against the latest
# register. Cells of CTS_PAD_CELLS then go between its net and its pins,
# one at a time, each of the size that brings the macro nearest
# CTS_MACRO_ADVANCE ahead of its capture flops without coming later, as
# long as one does.
proc macro_ahead {pins flop_pins} {
  estimate_parasitics -placement
  expr {[earliest_arrival $flop_pins] - [latest_arrival $pins]}
}

proc macro_pad {macro pins flop_pins place advance} {
  set ahead [macro_ahead $pins $flop_pins]
  set sizes {}
  while {$ahead > $advance + $::env(CTS_MACRO_SPREAD)} {
    set sta_pins [lmap iterm $pins {sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]}]
    set pad [insert_buffer -buffer_cell [lindex $::env(CTS_PAD_CELLS) 0] -load_pins $sta_pins \
      -location $place -buffer_name clk_macro_pad -net_name clk_macro_pad]
    set pad [[ord::get_db_block] findInst [$pad getName]]
    set best_cell  ""
    set best_ahead $ahead
    foreach cell $::env(CTS_PAD_CELLS) {
      $pad swapMaster [[ord::get_db] findMaster $cell]
      set padded [macro_ahead $pins $flop_pins]
      if {$padded >= $advance - 0.005 && abs($padded - $advance) < abs($best_ahead - $advance)} {
        set best_cell  $cell
        set best_ahead $padded
      }
    }
    if {$best_cell eq ""} {
      set above [[$pad findITerm A] getNet]
      set below [output_net $pad]
      foreach iterm [input_pins $below] {
        $iterm disconnect
        $iterm connect $above
      }
      foreach iterm [$pad getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $below
      break
    }
    $pad swapMaster [[ord::get_db] findMaster $best_cell]
    set ahead $best_ahead
    lappend sizes $best_cell
  }
  if {[llength $sizes]} {
    puts [format "cts: %s set back by %d cells (%s), %.3f ns before its capture flops" [plain_name $macro] \
      [llength $sizes] [join $sizes] $ahead]
  }
}

set advance $::env(CTS_MACRO_ADVANCE)
dict for {macro pins} $macro_pins {
  set flop_pins [lmap flop [capture_flops $macro] {$flop findITerm CLK}]
  set target    [expr {[earliest_arrival $flop_pins] - $advance}]
  set place     [pin_location [lindex $pins 0]]

  set candidates {}
  dict for {net leaf} $leaves {
    lassign $leaf time driver_place
    if {$time <= $target + 0.005 && [distance $driver_place $place] <= $::env(CTS_MACRO_REACH)} {
      lappend candidates [list $net $time]
    }
  }
  # The ten latest candidates are tried both ways. The latest arrival
  # that keeps the advance wins, else the latest still ahead of the flops.
  set trials {}
  foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 9] {
    lassign $candidate leaf time
    set driver [net_driver $leaf]
    set parent [[$driver findITerm A] getNet]
    set options {}
    if {[load_count $leaf] + [llength $pins] <= $fanout_limit
        && [[$driver getMaster] getName] eq $::env(CTS_MACRO_CELL)} {
      lappend options [list $leaf ""]
    }
    if {[load_count $parent] < $fanout_limit} {
      lappend options [list $parent $::env(CTS_MACRO_CELL)]
    }
    foreach option $options {
      lassign $option net master
      set cell [macro_hookup $pins $net $master $place]
      estimate_parasitics -placement
      set arrival [latest_arrival $pins]
      set ahead   [expr {[earliest_arrival $flop_pins] - $arrival}]
      macro_unhook $pins $cell
      lappend trials [list $net $master $arrival $ahead $driver]
    }
  }

  set best {}
  foreach least [list [expr {$advance - 0.005}] -0.005] {
    foreach trial $trials {
      lassign $trial net master arrival ahead
      if {$ahead >= $least && ($best eq "" || $arrival > [lindex $best 2])} {
        set best $trial
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error [format "cts: no net of the free-running tree within %s um clocks %s by %.3f ns (%d candidates, %d trials)" \
      $::env(CTS_MACRO_REACH) [plain_name $macro] $target [llength $candidates] [llength $trials]]
  }
  lassign $best net master arrival ahead driver
  set cell [macro_hookup $pins $net $master $place]
  puts [format "cts: %s clocked %s at %.3f ns, %.3f ns before its capture flops" [plain_name $macro] \
    [expr {$cell eq "" ? "from [$net getName]" : "by [$cell getName] beside [$driver getName]"}] $arrival $ahead]
  macro_pad $macro $pins $flop_pins $place $advance
}
detailed_placement

# --------------------------------------------------------------------
# Taps balanced
# --------------------------------------------------------------------

# The builder picks the depth of each tap's tree, and a tap with gated
# registers comes out later by the gates and their own trees, so the
# taps differ although their trunk does not. A tap whose sinks arrive
# early on average gets cells between it and its tree, one at a time,
# as long as that brings its mean nearer the latest tap's. Each cell
# takes the size of CTS_PAD_CELLS that brings the mean nearest. With
# one size the taps' means ended up to 0.08 ns apart, and the labeler
# paths that cross from one tap to the next lost that much.
proc tap_mean {tap} {
  estimate_parasitics -placement
  mean_arrival [register_sinks [output_net $tap]]
}

set means  {}
set latest 0.0
foreach tap $taps {
  set mean [tap_mean [lindex $tap 0]]
  dict set means [lindex $tap 0] $mean
  set latest [expr {max($latest, $mean)}]
}

set pad_cells $::env(CTS_PAD_CELLS)
foreach tap $taps {
  lassign $tap inst place index
  set mean  [dict get $means $inst]
  set sizes {}
  while {1} {
    set pad [insert_buffer -buffer_cell [lindex $pad_cells 0] -net [get_nets [[output_net $inst] getName]] \
      -location $place -buffer_name clk_pad_$index -net_name clk_pad_$index]
    set pad [[ord::get_db_block] findInst [$pad getName]]
    set best_cell ""
    set best_mean $mean
    foreach cell $pad_cells {
      $pad swapMaster [[ord::get_db] findMaster $cell]
      set padded [tap_mean $inst]
      if {abs($latest - $padded) < abs($latest - $best_mean)} {
        set best_cell $cell
        set best_mean $padded
      }
    }
    if {$best_cell ne ""} {
      $pad swapMaster [[ord::get_db] findMaster $best_cell]
      set mean $best_mean
      lappend sizes $best_cell
      continue
    }
    set above [[$pad findITerm A] getNet]
    set below [output_net $pad]
    foreach iterm [input_pins $below] {
      $iterm disconnect
      $iterm connect $above
    }
    foreach iterm [$pad getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $below
    break
  }
  puts [format "cts: tap %d mean arrival %.3f ns with %d cells added (%s), latest tap %.3f ns" \
    $index [tap_mean $inst] [llength $sizes] [join $sizes] $latest]
}
detailed_placement

# Port budgets count from the mean arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

# --------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
gather_read_gates
detailed_placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_latency -clock clk
report_clock_latency -clock apb_clk
report_clock_skew
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage

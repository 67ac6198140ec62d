# ====================================================================
# reset_tree.tcl
# Planned buffer trees on the release nets of the reset stages
# ====================================================================

# Each region's reset leaves its stage (cls_reset_stage) through the
# stage's test multiplexer. Repair buffers such a net for slew and
# fanout as a chain, each buffer driving seven loads and the next
# buffer, so that the depth grows with the load count. Here every
# release net with more than one buffer's load gets a tree of the same
# shape as the clock's: the loads are split by place into groups of at
# most RESET_TREE_FANOUT, each group gets a buffer at its centre, and
# the buffers are grouped the same way, level by level, up to one root
# buffer. The tree's cells and nets are set dont_touch, so that later
# repair keeps them; the net from the multiplexer to the root stays
# free for repair.

# Loads split in the given number of groups of near equal size, by
# halves across the longer side of their box. Each load is a list of
# its pin, x and y.
proc reset_tree_split {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set first  [expr {$groups / 2}]
  set count  [expr {int(round([llength $sorted] * double($first) / $groups))}]
  concat [reset_tree_split [lrange $sorted 0 [expr {$count - 1}]] $first] \
         [reset_tree_split [lrange $sorted $count end] [expr {$groups - $first}]]
}

# Cells of a repair or synthesis buffer tree below a net, and the pins
# that it drives in the end
proc reset_tree_walk {net buffers_var pins_var} {
  upvar 1 $buffers_var buffers $pins_var pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          reset_tree_walk [$out getNet] buffers pins
        }
      }
    } else {
      lappend pins $iterm
    }
  }
}

# The release nets: the output of the multiplexer that each stage's
# flop feeds
proc reset_release_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|\.)u_\w*reset\w*\.released\$} [plain_name $inst]]
        || ![[$inst getMaster] isSequential]} {
      continue
    }
    set muxes {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_mux2_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend muxes [$iterm getInst]
      }
    }
    if {[llength $muxes] != 1} {
      error "reset_tree: [plain_name $inst] feeds [llength $muxes] multiplexers, not one"
    }
    foreach out [[lindex $muxes 0] getITerms] {
      if {[$out isOutputSignal]} {
        lappend nets [plain_name $inst] [$out getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "reset_tree: no reset stage found"
  }
  return $nets
}

# insert_buffer's result as a database instance
proc reset_tree_db_inst {buffer} {
  if {[catch {$buffer getMaster}]} {
    return [sta::sta_to_db_inst $buffer]
  }
  return $buffer
}

proc reset_tree_cell {level top} {
  if {$top} {
    return $::env(RESET_TREE_ROOT_CELL)
  }
  if {$level == 0} {
    return $::env(RESET_TREE_LEAF_CELL)
  }
  return $::env(RESET_TREE_CELL)
}

proc build_reset_trees {} {
  set fanout $::env(RESET_TREE_FANOUT)
  set built  0
  foreach {stage net} [reset_release_nets] {
    set buffers {}
    set pins    {}
    reset_tree_walk $net buffers pins
    if {[llength $pins] <= $fanout} {
      puts [format "reset_tree: %-56s %5d loads, left to repair" $stage [llength $pins]]
      continue
    }
    if {[llength $buffers]} {
      remove_buffers {*}[lmap inst $buffers {get_cells [$inst getName]}]
    }
    foreach pin $pins {
      if {[$pin getNet] ne $net} {
        error "reset_tree: [plain_name [$pin getInst]] is not on the release net of $stage after buffer removal"
      }
    }

    set loads {}
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      lappend loads [list $pin [to_um $x] [to_um $y]]
    }
    set level 0
    set cells 0
    set tree  {}
    while {[llength $loads] > 1} {
      set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
      set top    [expr {$groups == 1}]
      set cell   [reset_tree_cell $level $top]
      set next   {}
      foreach group [reset_tree_split $loads $groups] {
        set point  [centre [lmap load $group {lrange $load 1 2}]]
        set name   reset_tree_${built}_${level}_
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 0}] \
                      -location $point -buffer_name $name -net_name ${name}net]
        set inst   [reset_tree_db_inst $buffer]
        lappend tree $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [list $iterm {*}$point]
          }
        }
        incr cells
      }
      set loads $next
      incr level
    }
    # Held only once the whole tree stands, since no buffer can be put
    # before a held one
    foreach inst $tree {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    puts [format "reset_tree: %-56s %5d loads, %4d repair buffers removed, %4d tree buffers in %d levels" \
            $stage [llength $pins] [llength $buffers] $cells $level]
    incr built
  }
  puts "reset_tree: $built release nets given a planned tree"
}

# ====================================================================
# common.tcl
# Libraries, wire models and procedures for every stage
# ====================================================================

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------

proc read_timing_views {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  set_wire_rc -signal -resistance $::env(WIRE_RES_SIGNAL) -capacitance $::env(WIRE_CAP_SIGNAL)
  set_wire_rc -clock  -layers {Metal4 Metal5}
  set_dont_use $::env(DONT_USE_CELLS)
}

# Timing in the flow uses the functional constraints with scan_en left
# free, so that shift paths are repaired too. test_mode stays 0, since
# its reset bypass would bound the whole reset tree by the port's
# crossing limit.
proc read_flow_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
}

# --------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

# Instance name without the escapes that flat netlists put before
# brackets
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# --------------------------------------------------------------------
# Macro read paths
# --------------------------------------------------------------------

# Cells that a net drives, or that drive it
proc net_loads {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Repair rebuilds the gates between a macro's read data pin and its
# capture flop as new cells, which belong to no region and may stand far
# from both. Every gate on that way is put beside its flop, in the
# flop's band, ahead of legalization.
proc gather_read_gates {} {
  set block    [ord::get_db_block]
  set gathered 0
  set macros   {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {.u_macro {}} [plain_name $inst]] $inst
    }
  }
  foreach flop [$block getInsts] {
    set group [$flop getGroup]
    if {$group eq "NULL" || ![string match *_band [$group getName]]
        || ![[$flop getMaster] isSequential]
        || ![regexp {^(.*)\.rd_data\[(\d+)\]\$} [plain_name $flop] -> wrapper bit]
        || ![dict exists $macros $wrapper]} {
      continue
    }
    set macro [dict get $macros $wrapper]

    # Cells within five gates after the data pin
    set after {}
    set nets [list [[$macro findITerm "A_DOUT\[$bit\]"] getNet]]
    for {set depth 0} {$depth < 5} {incr depth} {
      set next {}
      foreach net $nets {
        foreach cell [net_loads $net] {
          if {![[$cell getMaster] isSequential]} {
            lappend after $cell
            foreach iterm [$cell getITerms] {
              if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
              }
            }
          }
        }
      }
      set nets $next
    }

    # Those of them within five gates before the flop's D pin
    lassign [$flop getLocation] x y
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
      set cell [net_driver $net]
      if {$cell eq "NULL" || [lsearch -exact $after $cell] < 0} {
        break
      }
      if {[$cell getGroup] ne $group} {
        if {[$cell getGroup] ne "NULL"} {
          [$cell getGroup] removeInst $cell
        }
        $group addInst $cell
      }
      $cell setLocation $x $y
      incr gathered
      set net NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [lsearch -exact [concat $after $macro] [net_driver [$iterm getNet]]] >= 0} {
          set net [$iterm getNet]
        }
      }
    }
  }
  puts "read paths: $gathered gates set beside their capture flops"
}

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

proc write_stage {} {
  write_db  $::env(RESULT_ODB)
  write_def $::env(RESULT_DEF)
}

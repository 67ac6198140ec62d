# ====================================================================
# common.tcl
# Libraries, wire models and helpers for every stage
# ====================================================================

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------

proc read_timing_views {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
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
# Results
# --------------------------------------------------------------------

proc write_stage {} {
  write_db  $::env(RESULT_ODB)
  write_def $::env(RESULT_DEF)
}

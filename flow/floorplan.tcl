# ====================================================================
# floorplan.tcl
# L outline, macro groups, pins and region guides
# ====================================================================

source flow/common.tcl

# --------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------

proc macro_size {inst} {
  set master [$inst getMaster]
  list [to_um [$master getWidth]] [to_um [$master getHeight]]
}

# Places a macro with its lower-left corner at x y, on the
# manufacturing grid, and fixes it.
proc place_macro_at {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round([to_dbu $x] / double($grid)) * $grid}]
  set y [expr {round([to_dbu $y] / double($grid)) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "floorplan: [$inst getName] landed at [$box xMin] [$box yMin]"
  }
}

proc block_placement {x1 y1 x2 y2} {
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr {max($x1, [to_um [$core xMin]])}]
  set y1 [expr {max($y1, [to_um [$core yMin]])}]
  set x2 [expr {min($x2, [to_um [$core xMax]])}]
  set y2 [expr {min($y2, [to_um [$core yMax]])}]
  odb::dbBlockage_create [ord::get_db_block] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
}

# Spreads the named ports evenly over one stretch of an edge, in order.
proc place_pin_row {names edge from to} {
  set die   [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step  [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set along [expr {$count == 1 ? ($from + $to) / 2.0 : $from + $index * $step}]
    switch $edge {
      south { set layer $::env(VER_PIN_LAYER); set xy [list $along [to_um [$die yMin]]] }
      west  { set layer $::env(HOR_PIN_LAYER); set xy [list [to_um [$die xMin]] $along] }
      east  { set layer $::env(HOR_PIN_LAYER); set xy [list [to_um [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $xy -force_to_die_boundary
    incr index
  }
}

# Cells whose names match, and their area with flops counted at the
# size of their scan twin
proc unit_cells {pattern} {
  set cells {}
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp $pattern [plain_name $inst]]} {
      continue
    }
    lappend cells $inst
    if {[string match sg13g2_dfrbpq_* [$master getName]]} {
      set area [expr {$area + $::scan_area}]
    } else {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  if {![llength $cells]} {
    error "floorplan: no cell matches $pattern"
  }
  list $cells $area
}

proc make_region {name cells x1 y1 x2 y2} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: region %s holds %d cells in %.1f x %.1f um" $name [llength $cells] \
    [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# A fence sized for its cells at the guide density and grown from one
# corner (x y) toward the core (dx dy). It is square unless that would
# pass the height limit.
proc fence_region {name pattern x y dx dy {height_limit {}}} {
  lassign [unit_cells $pattern] cells area
  set area   [expr {$area / $::env(GUIDE_DENSITY)}]
  set height [expr {sqrt($area)}]
  if {$height_limit ne "" && $height > $height_limit} {
    set height $height_limit
  }
  set height [snap_up $height 3.78]
  set width  [snap_up [expr {$area / $height}] 0.48]
  set x2 [expr {$x + $dx * $width}]
  set y2 [expr {$y + $dy * $height}]
  make_region $name $cells [expr {min($x, $x2)}] [expr {min($y, $y2)}] [expr {max($x, $x2)}] [expr {max($y, $y2)}]
}

# A band of rows along the pin edge of a macro, just outside its halo,
# for the cells of its wrapper: the read data capture flops and their
# load enables. The macro's read data leaves only 0.2 to 0.3 ns for
# the wire, so these flops must not drift into the strip's logic.
proc pin_band {macro keepout} {
  set name   [string map {.u_macro {}} [plain_name $macro]]
  set prefix [string map {[ \\[ ] \\] . \\.} $name]
  lassign [unit_cells "^${prefix}\[./\]"] cells area
  lassign [inst_box $macro] x1 y1 x2 y2
  set rows   [expr {max(2, int(ceil($area / $::env(GUIDE_DENSITY) / ($x2 - $x1) / $::row_height)))}]
  set height [expr {$rows * $::row_height}]
  if {[$macro getOrient] eq "MX"} {
    set low [snap_up [expr {$y2 + $keepout}] $::row_height]
    make_region [string map {. _ [ _ ] _} $name]_band $cells $x1 $low $x2 [expr {$low + $height}]
  } else {
    set high [expr {floor(($y1 - $keepout) / $::row_height + 1e-9) * $::row_height}]
    make_region [string map {. _ [ _ ] _} $name]_band $cells $x1 [expr {$high - $height}] $x2 $high
  }
}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Outline from the synthesized area
# --------------------------------------------------------------------

# Flops are counted at the area of their scan twin, which replaces
# them before placement.
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_dfrbpq_* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set columns    $::env(STRIP_COLUMNS)

# A respin keeps the outline of the release it follows, so the L is
# then sized from the cell area that release was sized from
# (OUTLINE_CELL_AREA), and the synthesized area sets only the
# utilization reported below.
set outline_area $cell_area
if {[info exists ::env(OUTLINE_CELL_AREA)] && $::env(OUTLINE_CELL_AREA) ne ""} {
  set outline_area $::env(OUTLINE_CELL_AREA)
}
set l_area     [expr {($outline_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set box_area   [expr {$l_area / (1.0 - $::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE))}]
set core_h     [expr {sqrt($box_area / $::env(CORE_ASPECT_RATIO))}]
set column_w   [snap_up [expr {$core_h * $::env(CORE_ASPECT_RATIO) / $columns}] $site_width]
set core_w     [expr {$column_w * $columns}]
set core_h     [snap_up $core_h [expr {2 * $row_height}]]
set notch_w    [snap_up [expr {$core_w * $::env(NOTCH_WIDTH_SHARE)}] $site_width]
set notch_h    [snap_up [expr {$core_h * $::env(NOTCH_HEIGHT_SHARE)}] $row_height]
set lower_h    [expr {$core_h - $notch_h}]
set inner_x    [expr {$core_w - $notch_w}]

lassign $::env(CORE_MARGIN) margin_x margin_y
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, L %.0f um2 sized from %.0f um2 of cells" \
  $cell_area $macro_area $l_area $outline_area]
puts [format "floorplan: cells and macros fill %.1f%% of the nominal L" \
  [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
puts [format "floorplan: core %.2f x %.2f um, notch %.2f x %.2f um, columns of %.2f um" \
  $core_w $core_h $notch_w $notch_h $column_w]

# --------------------------------------------------------------------
# Die and rows
# --------------------------------------------------------------------

# The die is the L itself. Its notch edges stand one margin inside the
# core's, as every other edge does.
set die_outline [list \
  0 0 \
  $die_w 0 \
  $die_w [expr {$lower_h + 2 * $margin_y}] \
  [expr {$inner_x + 2 * $margin_x}] [expr {$lower_h + 2 * $margin_y}] \
  [expr {$inner_x + 2 * $margin_x}] $die_h \
  0 $die_h]
set core_outline [list \
  $margin_x $margin_y \
  [expr {$margin_x + $core_w}] $margin_y \
  [expr {$margin_x + $core_w}] [expr {$margin_y + $lower_h}] \
  [expr {$margin_x + $inner_x}] [expr {$margin_y + $lower_h}] \
  [expr {$margin_x + $inner_x}] [expr {$margin_y + $core_h}] \
  $margin_x [expr {$margin_y + $core_h}]]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $::env(PLACE_SITE)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# --------------------------------------------------------------------
# Macro groups
# --------------------------------------------------------------------

# Strip k stands in column [lindex $STRIP_COLUMN k], from west to east.
set strip_column $::env(STRIP_COLUMN)

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^g_strip\[(\d+)\]\.u_strip\.(u_resolver\.u_label_ram|u_resolver\.u_acc_ram0|u_resolver\.u_acc_ram1|u_pixel_list\.u_pixel_ram)\.u_macro$} \
        [plain_name $inst] -> strip role]} {
    error "floorplan: macro [$inst getName] belongs to no strip group"
  }
  dict set macros $strip [lindex [split $role .] end] $inst
}
if {[dict size $macros] != [llength $strip_column]} {
  error "floorplan: found macro groups for strips [dict keys $macros]"
}

set halo    $::env(MACRO_PLACE_HALO)
set channel $::env(ACC_CHANNEL)
set gap     $::env(MACRO_PAIR_GAP)
set group_w 0.0
set group_h 0.0

dict for {strip roles} $macros {
  set column [lindex $strip_column $strip]
  set label  [dict get $roles u_label_ram]
  set pixel  [dict get $roles u_pixel_ram]
  set acc0   [dict get $roles u_acc_ram0]
  set acc1   [dict get $roles u_acc_ram1]
  lassign [macro_size $label] label_w label_h
  lassign [macro_size $pixel] pixel_w pixel_h
  lassign [macro_size $acc0]  acc_w acc_h

  # The group is flush with the east side of its column, so the gap for
  # the lanes stays on the west side.
  set east     [expr {$margin_x + ($column + 1) * $column_w}]
  set pair_h   [expr {2 * $acc_h + $channel}]
  set group_h  [expr {$pair_h + $gap + max($label_h, $pixel_h)}]
  set group_w  [expr {$label_w + $gap + $pixel_w}]
  set label_x  [expr {$east - $label_w}]
  set pixel_x  [expr {$label_x - $gap - $pixel_w}]
  set acc_x    [expr {$east - $acc_w}]

  # Accumulator pins face each other across the channel. Label table and
  # pixel list turn their pins north, toward the strip's logic.
  set base [expr {$margin_y}]
  set top  [expr {$base + $group_h}]
  place_macro_at $acc0  $acc_x $base MX
  place_macro_at $acc1  $acc_x [expr {$base + $acc_h + $channel}] R0
  place_macro_at $label $label_x [expr {$top - $label_h}] MX
  place_macro_at $pixel $pixel_x [expr {$top - $pixel_h}] MX

  # Halos as placement blockages, narrow on the channel side
  foreach inst [list $acc0 $acc1 $label $pixel] {
    lassign [inst_box $inst] x1 y1 x2 y2
    set below $halo
    set above $halo
    if {$inst eq $acc0 || $inst eq $acc1} {
      if {[$inst getOrient] eq "MX"} {
        set above $::env(CHANNEL_HALO)
      } else {
        set below $::env(CHANNEL_HALO)
      }
    }
    block_placement [expr {$x1 - $halo}] [expr {$y1 - $below}] [expr {$x2 + $halo}] [expr {$y2 + $above}]
  }

  # Capture flops along each pin edge
  pin_band $acc0  $::env(CHANNEL_HALO)
  pin_band $acc1  $::env(CHANNEL_HALO)
  pin_band $label $halo
  pin_band $pixel $halo
}

cut_rows -halo_width_x $::env(CHANNEL_HALO) -halo_width_y $::env(CHANNEL_HALO) -row_min_width 20

puts [format "floorplan: macro group %.2f x %.2f um, lane gap %.2f um" \
  $group_w $group_h [expr {$column_w - $group_w}]]

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

set lane_gap [expr {$column_w - $group_w}]
set gap_pins {}
set lanes    [llength [get_ports pix_valid*]]
if {$lanes != [llength $strip_column]} {
  error "floorplan: $lanes lanes against [llength $strip_column] strips in STRIP_COLUMN"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column [lindex $strip_column $lane]
  dict lappend gap_pins $column pix_valid\[$lane\] pix_sof\[$lane\]
  for {set bit 0} {$bit < 12} {incr bit} {
    dict lappend gap_pins $column pix_data\[[expr {12 * $lane + $bit}]\]
  }
}

# The clock trunk starts from the middle column, east of that gap's lane
dict lappend gap_pins $::env(CLOCK_PIN_COLUMN) clk rst_n

# Lanes in strip order, each gap from west to east
dict for {column names} $gap_pins {
  set x0 [expr {$margin_x + $column * $column_w}]
  place_pin_row $names south [expr {$x0 + 2}] [expr {$x0 + $lane_gap - 2}]
}

# Record bus on the east edge, in the top span below the notch
set record_pins [list rec_valid rec_ready]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend record_pins rec_data\[$bit\]
}
set record_top [expr {$lower_h + 2 * $margin_y - 10}]
place_pin_row $record_pins east [expr {$record_top - $::env(RECORD_PIN_SPAN) + 20}] $record_top

# APB beside its region at mid-height of the west edge
set apb_pins [list apb_clk apb_rst_n apb_sel apb_enable apb_write apb_ready apb_slverr]
foreach {bus width} {apb_addr 12 apb_wdata 32 apb_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend apb_pins $bus\[$bit\]
  }
}
set apb_low  [expr {$margin_y + $core_h / 2 - $::env(APB_REGION) / 2}]
set apb_high [expr {$apb_low + $::env(APB_REGION)}]
place_pin_row $apb_pins west $apb_low $apb_high

# Scan and test pins on the west edge between the south group and APB
set test_pins [list scan_en test_mode]
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]] || [string match scan_out* [$port getName]]} {
    lappend test_pins [$port getName]
  }
}
set test_pins [lsort -dictionary $test_pins]
place_pin_row $test_pins west [expr {$margin_y + $group_h + $halo + 10}] [expr {$apb_low - 10}]

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$port getName] has no place"
  }
}

# --------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------

# The placer keeps every region closed to other cells, so only the small
# stages are fenced and the strips follow their own lanes and macro
# groups. The output stage stands in the notch's inside corner, no
# taller than the notch, and the record output register by the east
# pins, so that only registered signals cross the notch's south side.
set corner_x [expr {$margin_x + $inner_x}]
set corner_y [expr {$margin_y + $lower_h}]
fence_region output_stage {^(u_merger|u_record_fifo|u_config|u_output_stage_reset|u_config_reset)[./]} $corner_x $corner_y -1 1 \
  [expr {$notch_h - $row_height}]
fence_region record_output {^u_record_output(_reset)?[./]} [expr {$margin_x + $core_w}] $corner_y -1 -1
fence_region apb {^u_apb_regs[./]} $margin_x $apb_low 1 1

# --------------------------------------------------------------------
# Revision tie pairs
# --------------------------------------------------------------------

# Both tie cells of each revision bit stay, one of them unloaded, so
# that a metal-only revision can move the bit to the other cell. Scan
# clean-up and repair would otherwise delete or merge them.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match {u_apb_regs.g_revision*} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  error "floorplan: $revision_ties revision tie cells, expected 16"
}

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

write_stage

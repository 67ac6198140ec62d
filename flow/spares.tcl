# ====================================================================
# spares.tcl
# Spare cell clusters on a grid over the L
# ====================================================================

# --------------------------------------------------------------------
# Cluster
# --------------------------------------------------------------------

# Two rows of cells, west to east, as name and master. Each tie cell
# drives at most eight inputs, which is the library's fanout limit.
set spare_rows {
  {
    {low0  sg13g2_tielo}
    {flop  sg13g2_sdfrbpq_1}
    {buf0  sg13g2_buf_4}
    {inv0  sg13g2_inv_1}
    {inv1  sg13g2_inv_1}
  }
  {
    {low1  sg13g2_tielo}
    {nand0 sg13g2_nand2_1}
    {nand1 sg13g2_nand2_1}
    {mux0  sg13g2_mux2_1}
    {high0 sg13g2_tiehi}
    {nor0  sg13g2_nor2_1}
    {nor1  sg13g2_nor2_1}
    {aoi0  sg13g2_a21oi_1}
    {high1 sg13g2_tiehi}
    {aoi1  sg13g2_a21oi_1}
  }
}

# Tie cell, then the input pins that it holds. The flop's clock, scan
# enable and reset are all held low, so it stays in reset with Q at 0.
set spare_ties {
  {low0  L_LO {flop/CLK flop/SCE flop/RESET_B flop/D flop/SCD buf0/A inv0/A inv1/A}}
  {low1  L_LO {nand0/A nand0/B nand1/A nand1/B mux0/A0 mux0/A1 mux0/S}}
  {high0 L_HI {nor0/A nor0/B nor1/A nor1/B aoi0/A1 aoi0/A2 aoi0/B1}}
  {high1 L_HI {aoi1/A1 aoi1/A2 aoi1/B1}}
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set pitch  [to_dbu $::env(SPARE_PITCH)]
set reach  [to_dbu $::env(SPARE_DISTANCE)]
set fences $::env(SPARE_FENCES)

set row_widths {}
foreach cells $spare_rows {
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# --------------------------------------------------------------------
# Rows and obstacles
# --------------------------------------------------------------------

# Row spans by height, with their orientation and site
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  set site_origin [lindex [$row getOrigin] 0]
}

# Macros, placement blockages (which hold the halos) and fixed cells
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Regions are closed to cells of other groups. A fence cluster stands
# inside its own, every other cluster one row clear of all of them.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict set regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach fence $fences {
  if {![dict exists $regions $fence]} {
    error "spares: no region $fence"
  }
}

proc region_at {x y} {
  dict for {name box} $::regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return ""
}

# --------------------------------------------------------------------
# Free spans
# --------------------------------------------------------------------

# Spans of one row height that lie in rows and clear of the boxes
proc span_cut {spans x1 x2} {
  set left {}
  foreach span $spans {
    lassign $span low high
    if {$x2 <= $low || $x1 >= $high} {
      lappend left $span
      continue
    }
    if {$x1 > $low} {
      lappend left [list $low $x1]
    }
    if {$x2 < $high} {
      lappend left [list $x2 $high]
    }
  }
  return $left
}

proc free_spans {y inside} {
  if {![dict exists $::row_spans $y]} {
    return {}
  }
  set spans {}
  foreach span [dict get $::row_spans $y] {
    lappend spans [lrange $span 0 1]
  }
  set top [expr {$y + $::row_height}]
  set boxes $::obstacles
  if {$inside eq ""} {
    dict for {name box} $::regions {
      lassign $box x1 y1 x2 y2
      lappend boxes [list $x1 [expr {$y1 - $::row_height}] $x2 [expr {$y2 + $::row_height}]]
    }
  } else {
    lassign [dict get $::regions $inside] x1 y1 x2 y2
    if {$y < $y1 || $top > $y2} {
      return {}
    }
    set spans [span_cut [span_cut $spans -1e12 $x1] $x2 1e12]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y < $y2 && $top > $y1} {
      set spans [span_cut $spans $x1 $x2]
    }
  }
  return $spans
}

proc span_overlap {first second} {
  set both {}
  foreach a $first {
    foreach b $second {
      set low  [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend both [list $low $high]
      }
    }
  }
  return $both
}

# The lower left corner of the free place nearest x y for a cluster,
# two rows tall, searched up to the given distance
proc cluster_place {x y inside limit} {
  set width   $::cluster_width
  set best    {}
  set nearest $limit
  foreach low [lsort -integer [dict keys $::row_spans]] {
    set high [expr {$low + $::row_height}]
    if {abs($high - $y) > $nearest} {
      continue
    }
    set spans [span_overlap [free_spans $low $inside] [free_spans $high $inside]]
    foreach span $spans {
      lassign $span first last
      set first [expr {$::site_origin + int(ceil(($first - $::site_origin) / double($::site_width))) * $::site_width}]
      set last  [expr {$last - $width}]
      if {$last < $first} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $first), $last)}]
      set left [expr {$::site_origin + (($left - $::site_origin) / $::site_width) * $::site_width}]
      if {$left < $first} {
        incr left $::site_width
      }
      if {$left > $last} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + abs($high - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [list $left $low]
      }
    }
  }
  return $best
}

# --------------------------------------------------------------------
# Cluster
# --------------------------------------------------------------------

set clusters {}

proc build_cluster {left low region} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set index  [llength $::clusters]
  set group  [expr {$region eq "" ? "NULL" : [$block findGroup $region]}]
  set cells  {}
  set y      $low
  foreach row $::spare_rows {
    set orient [lindex [lindex [dict get $::row_spans $y] 0] 2]
    set x $left
    foreach cell $row {
      lassign $cell name master
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      dict set cells $name $inst
      incr x [[$inst getMaster] getWidth]
    }
    incr y $::row_height
  }
  # A net named like its tie cell breaks netlist readers, which keep
  # cells and wires in one name space.
  foreach tie $::spare_ties {
    lassign $tie name pin loads
    set net [odb::dbNet_create $block spare_${index}_tie_$name]
    [[dict get $cells $name] findITerm $pin] connect $net
    foreach load $loads {
      lassign [split $load /] cell input
      [[dict get $cells $cell] findITerm $input] connect $net
    }
    $net setDoNotTouch 1
  }

  # Only the flop stays free of dont_touch, since the tree builder
  # stops on a dont_touch register. Placed fixed, it is never moved,
  # and its tied pins leave repair no path through it.
  dict for {name inst} $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  set top [expr {$low + [llength $::spare_rows] * $::row_height}]
  lappend ::obstacles [list $left $low [expr {$left + $::cluster_width}] $top]
  lappend ::clusters [list [expr {$left + $::cluster_width / 2}] [expr {($low + $top) / 2}] $region]
}

proc nearest_cluster {x y} {
  set nearest 1e12
  foreach cluster $::clusters {
    lassign $cluster cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  return $nearest
}

# --------------------------------------------------------------------
# Clusters kept from a release before
# --------------------------------------------------------------------

# A respin keeps the clusters of the release before at their places,
# read from SPARE_PLACES (written by scripts/spare_places.py), so that
# a later metal change finds its spare cells where they stood. Each
# place must lie on two rows, clear of every obstacle and inside its
# fence, or the stage stops.
set kept_places [expr {[info exists ::env(SPARE_PLACES)] && $::env(SPARE_PLACES) ne ""}]
set skipped 0
if {$kept_places} {
  set handle [open $::env(SPARE_PLACES)]
  set lines [split [read $handle] \n]
  close $handle
  set top_rows [expr {[llength $spare_rows] * $row_height}]
  foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is integer [lindex $line 0]]
        || [lindex $line 0] != [llength $clusters]} {
      error "spares: cannot read '$line' in $::env(SPARE_PLACES)"
    }
    lassign $line index left low fence
    set region [expr {$fence eq "-" ? "" : $fence}]
    if {$region ne "" && ![dict exists $regions $region]} {
      error "spares: cluster $index names no region $region"
    }
    for {set y $low} {$y < $low + $top_rows} {incr y $row_height} {
      set inside 0
      foreach span [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}] {
        if {$left >= [lindex $span 0] && $left + $cluster_width <= [lindex $span 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        error [format "spares: cluster %d at %.2f %.2f um lies off the rows" $index [to_um $left] [to_um $low]]
      }
    }
    set right [expr {$left + $cluster_width}]
    set high  [expr {$low + $top_rows}]
    foreach box $obstacles {
      lassign $box x1 y1 x2 y2
      if {$left < $x2 && $right > $x1 && $low < $y2 && $high > $y1} {
        error [format "spares: cluster %d at %.2f %.2f um meets an obstacle at %.2f %.2f %.2f %.2f um" \
          $index [to_um $left] [to_um $low] [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]
      }
    }
    if {$region ne ""} {
      lassign [dict get $regions $region] x1 y1 x2 y2
      if {$left < $x1 || $right > $x2 || $low < $y1 || $high > $y2} {
        error [format "spares: cluster %d at %.2f %.2f um lies outside its region %s" \
          $index [to_um $left] [to_um $low] $region]
      }
    }
    build_cluster $left $low $region
  }
  if {![llength $clusters]} {
    error "spares: no cluster in $::env(SPARE_PLACES)"
  }
  set grid_clusters [llength $clusters]
}

if {!$kept_places} {

# --------------------------------------------------------------------
# Fence clusters
# --------------------------------------------------------------------

# Each fence gets one cluster at its centre, so that a change to its
# logic finds gates without leaving the fence.
foreach fence $fences {
  lassign [dict get $regions $fence] x1 y1 x2 y2
  set place [cluster_place [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $fence 1e12]
  if {$place eq ""} {
    error "spares: no room for a cluster in $fence"
  }
  build_cluster {*}$place $fence
}

# --------------------------------------------------------------------
# Grid clusters
# --------------------------------------------------------------------

# The grid points form a checkerboard of the given pitch over the core,
# so that no point of the core is farther than one pitch from a grid
# point, counted along x and y. A point on a macro or in the notch goes
# to the nearest free place, unless a cluster already stands within
# half a pitch.
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set lines   [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set step_x  [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y  [expr {([$core yMax] - [$core yMin]) / double($lines)}]
for {set line 0} {$line <= $lines} {incr line} {
  for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
    set x [expr {int([$core xMin] + $column * $step_x)}]
    set y [expr {int([$core yMin] + $line * $step_y)}]
    set region [region_at $x $y]
    if {$region ni $fences} {
      set region ""
    }
    set place [cluster_place $x $y $region $pitch]
    if {$place eq "" && $region ne ""} {
      set region ""
      set place [cluster_place $x $y "" $pitch]
    }
    if {$place eq ""} {
      incr skipped
      continue
    }
    lassign $place left low
    set centre_x [expr {$left + $cluster_width / 2}]
    set centre_y [expr {$low + $row_height}]
    if {[nearest_cluster $centre_x $centre_y] < $pitch / 2} {
      incr skipped
      continue
    }
    build_cluster $left $low $region
  }
}
set grid_clusters [llength $clusters]

# --------------------------------------------------------------------
# Holes
# --------------------------------------------------------------------

# Row places sampled every 10 um along every other row, outside
# blockages. While one lies farther than the distance less the margin
# from every cluster, a cluster goes where it covers that place and the
# most other uncovered ones.
set sample_step [to_dbu 10]
set samples {}
foreach low [lsort -integer [dict keys $row_spans]] {
  if {(($low - [$core yMin]) / $row_height) % 2} {
    continue
  }
  set spans {}
  foreach span [dict get $row_spans $low] {
    lappend spans [lrange $span 0 1]
  }
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$low < $y2 && $low + $row_height > $y1} {
      set spans [span_cut $spans $x1 $x2]
    }
  }
  set y [expr {$low + $row_height / 2}]
  foreach span $spans {
    lassign $span first last
    for {set x $first} {$x < $last} {incr x $sample_step} {
      lappend samples [list $x $y [nearest_cluster $x $y]]
    }
  }
}

set target [expr {$reach - [to_dbu $::env(SPARE_MARGIN)]}]
while {1} {
  set uncovered {}
  foreach sample $samples {
    if {[lindex $sample 2] > $target} {
      lappend uncovered $sample
    }
  }
  if {![llength $uncovered]} {
    break
  }
  lassign [lindex [lsort -real -decreasing -index 2 $uncovered] 0] worst_x worst_y

  set near {}
  foreach sample $uncovered {
    lassign $sample x y
    if {abs($x - $worst_x) + abs($y - $worst_y) <= 2 * $target} {
      lappend near $sample
    }
  }
  set best_count 0
  set place {}
  foreach candidate $near {
    lassign $candidate cx cy
    if {abs($cx - $worst_x) + abs($cy - $worst_y) > $target - $cluster_width} {
      continue
    }
    set count 0
    foreach sample $near {
      lassign $sample x y
      if {abs($x - $cx) + abs($y - $cy) <= $target} {
        incr count
      }
    }
    if {$count > $best_count} {
      set region [region_at $cx $cy]
      if {$region ni $fences} {
        set region ""
      }
      set found [cluster_place $cx $cy $region [to_dbu 20]]
      if {$found ne ""} {
        set best_count $count
        set place [concat $found [list $region]]
      }
    }
  }
  if {$place eq ""} {
    set region [region_at $worst_x $worst_y]
    if {$region ni $fences} {
      set region ""
    }
    set found [cluster_place $worst_x $worst_y $region $target]
    if {$found eq ""} {
      error [format "spares: no place for a cluster within %.0f um of %.1f %.1f" \
        $::env(SPARE_DISTANCE) [to_um $worst_x] [to_um $worst_y]]
    }
    set place [concat $found [list $region]]
  }
  build_cluster {*}$place
  lassign [lindex $clusters end] cx cy
  set updated {}
  foreach sample $samples {
    lassign $sample sx sy distance
    lappend updated [list $sx $sy [expr {min($distance, abs($cx - $sx) + abs($cy - $sy))}]]
  }
  set samples $updated
}

}

global_connect

set cells 0
foreach cells_of_row $spare_rows {
  incr cells [llength $cells_of_row]
}
set fenced 0
foreach cluster $clusters {
  if {[lindex $cluster 2] ne ""} {
    incr fenced
  }
}
if {$kept_places} {
  puts [format "spares: %d clusters of %d cells kept at the places in %s, %d in fences" \
    [llength $clusters] $cells $::env(SPARE_PLACES) $fenced]
} else {
  puts [format "spares: %d clusters of %d cells, %d on the grid and %d in holes, %d in fences, %d grid points skipped" \
    [llength $clusters] $cells $grid_clusters [expr {[llength $clusters] - $grid_clusters}] $fenced $skipped]
}

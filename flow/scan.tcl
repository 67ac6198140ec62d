# ====================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ====================================================================

source flow/common.tcl

# --------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------

# Clock port that reaches a register, traced back through buffers,
# inverters and clock gates.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port reaches [$inst getName]"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_of {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# --------------------------------------------------------------------
# Swap, after the floorplan
# --------------------------------------------------------------------

# Every plain flop is rebuilt as the scan flop under the same name and
# place, since the two masters differ in pins. Scan enable is joined at
# once, scan data when the chains are stitched.
proc swap_scan_flops {} {
  set block   [ord::get_db_block]
  set scan    [[ord::get_db] findMaster $::env(SCAN_CELL)]
  set enable  [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *slgcp* [$master getName]]} {
      continue
    }
    if {![string match sg13g2_dfrbpq_* [$master getName]]} {
      error "scan: [$inst getName] is a [$master getName], which has no scan twin here"
    }
    set name  [$inst getName]
    set group [$inst getGroup]
    set pins  {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped to $::env(SCAN_CELL)"
}

# --------------------------------------------------------------------
# Stitch, after the first global placement
# --------------------------------------------------------------------

# Chains hold one clock domain each and follow the placement in
# vertical stripes, serpentine within each. A synchronizer's first stage
# always goes straight before its second stage, so that it feeds
# nothing else and no chain ends on it.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]

  # Units of one flop, or a synchronizer's two stages
  set second {}
  foreach inst [scan_flops] {
    if {[regexp $::env(SCAN_SYNC_FIRST_STAGE) [plain_name $inst]]} {
      set loads {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
        error "scan: first stage [$inst getName] does not feed one flop alone"
      }
      dict set second $inst [$loads getInst]
    }
  }
  set followers [dict values $second]
  set units {}
  foreach inst [scan_flops] {
    if {$inst in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second $inst]} {
      lappend members [dict get $second $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units [clock_domain $inst] [list $x $y $members]
  }

  # Chains per domain: enough for the length limit, the rest shared out
  # to the domains with the longest chains
  set chains_left $::env(SCAN_CHAINS)
  set counts {}
  dict for {domain list} $units {
    set flops [domain_size $list]
    dict set counts $domain [expr {max(1, int(ceil($flops / double($::env(SCAN_MAX_LENGTH)))))}]
    incr chains_left -[dict get $counts $domain]
  }
  if {$chains_left < 0} {
    error "scan: $::env(SCAN_CHAINS) chains cannot hold the flops within $::env(SCAN_MAX_LENGTH)"
  }
  while {$chains_left > 0} {
    set longest ""
    set longest_length 0
    dict for {domain list} $units {
      set length [expr {[domain_size $list] / double([dict get $counts $domain])}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr counts $longest
    incr chains_left -1
  }

  # The constraints time chain 0 on apb_clk, so that domain must fit one
  # chain and come first.
  if {[lindex [lsort [dict keys $counts]] 0] ne "apb_clk" || [dict get $counts apb_clk] != 1} {
    error "scan: the apb_clk registers do not fit chain 0"
  }

  # Order and connect
  set chain 0
  set out [open $chain_file w]
  puts $out "chain\tdomain\tposition\tinstance"
  foreach domain [lsort [dict keys $units]] {
    set list  [lsort -integer -index 0 [dict get $units $domain]]
    set count [dict get $counts $domain]
    set total [domain_size $list]
    set taken 0
    set stripe {}
    set index 0
    foreach unit $list {
      lappend stripe $unit
      incr taken [llength [lindex $unit 2]]
      incr index
      set target [expr {round(double($total) * ($chain - [first_chain $counts $domain] + 1) / $count)}]
      if {$taken >= $target || $index == [llength $list]} {
        connect_chain $chain [serpentine $stripe] $out $domain
        incr chain
        set stripe {}
      }
    }
  }
  close $out

  # Tie cells that only fed the scan outputs
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set net [[lindex [$inst getITerms] 0] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: $chain chains stitched, list in $chain_file"
}

proc domain_size {list} {
  set flops 0
  foreach unit $list {
    incr flops [llength [lindex $unit 2]]
  }
  return $flops
}

proc first_chain {counts domain} {
  set first 0
  foreach other [lsort [dict keys $counts]] {
    if {$other eq $domain} {
      return $first
    }
    incr first [dict get $counts $other]
  }
}

# Bands of about 40 um, walked east and west by turns
proc serpentine {stripe} {
  set band_height [to_dbu 40]
  set bands {}
  foreach unit $stripe {
    dict lappend bands [expr {[lindex $unit 1] / $band_height}] $unit
  }
  set order {}
  set east 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc connect_chain {chain order out domain} {
  set block    [ord::get_db_block]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: chain $chain has no scan ports"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [net_of scan_in_$chain]
    $scan_in connect $net
  }
  set position 0
  foreach unit $order {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      puts $out "$chain\t$domain\t$position\t[plain_name $inst]"
      incr position
    }
  }

  # The port buffer that the tie-off drove now takes the last flop
  set driver NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
    [$driver findITerm A] connect $net
  } else {
    $scan_out disconnect
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    $scan_out connect $net
  }
}

# --------------------------------------------------------------------
# Stage
# --------------------------------------------------------------------

if {![info exists scan_step]} {
  read_db $::env(INPUT_ODB)
  swap_scan_flops
  write_stage
}

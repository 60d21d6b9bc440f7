# SCAN FLOPS OF THE KIT
# Each plain flop and its scan twin, which adds the scan data (SCD) and scan enable (SCE) pins.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_twin {master} {
  set name [$master getName]
  if {![dict exists $::scan_twins $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [dict get $::scan_twins $name]]
  if {$twin eq "NULL"} {
    error "scan twin [dict get $::scan_twins $name] of $name is not in the libraries"
  }
  return $twin
}

proc scan_port_net {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan port $port_name does not exist"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# SWAP
# Every flop with a scan twin is rebuilt as the twin under the same name, with the same connections,
# place and placement status, and its scan enable on the enable port. The scan data inputs stay open
# until the chains are stitched.
proc scan_replace_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    if {$status ni {NONE UNPLACED}} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr count
  }
  utl::info FLW 1 "Replaced $count flops by scan flops."
  return $count
}

# STITCH
# Map each register name to the one clock that reaches it in the constraints.
# Macros and hardened blocks are left out: they have no scan twin, and an SRAM with two ports is
# clocked by both of its clocks.
proc scan_register_clocks {} {
  set clock_of {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $clock_of $name]} {
        error "register $name is clocked by both [dict get $clock_of $name] and [get_name $clock]"
      }
      dict set clock_of $name [get_name $clock]
    }
  }
  return $clock_of
}

# Order flops along a serpentine of horizontal bands (height in um), north to south, west to east in
# the first band.
proc scan_serpentine {flops band_height} {
  set band_dbu [expr {$band_height * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list [expr {-int($y / $band_dbu)}] $x $flop]
  }
  set ordered {}
  set band ""
  set row {}
  set west_first 1
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item key x flop
    if {$key ne $band && [llength $row]} {
      lappend ordered {*}[expr {$west_first ? $row : [lreverse $row]}]
      set west_first [expr {!$west_first}]
      set row {}
    }
    set band $key
    lappend row $flop
  }
  lappend ordered {*}[expr {$west_first ? $row : [lreverse $row]}]
  return $ordered
}

# A flop without a reset has its reset pin on a tie cell, which repair may have buffered by now, also
# through pairs of inverters.
proc scan_tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match *tie* [$master getName]]} {
      return 1
    }
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      return [scan_tied [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return 0
}

proc scan_has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  return [expr {$net ne "NULL" && ![scan_tied $net]}]
}

# Chains are given as {clock scan_in scan_out} triples. The flops of each clock are cut into as many
# columns of equal count as that clock has chains, and each column is chained along a serpentine. A
# chain may not end on a flop whose name matches one of the avoid patterns (a synchronizer's first
# stage), since its output port would then read a register that can go metastable. It ends on a flop
# with a reset, so that the scan output is known from reset on, as every other output is.
proc scan_stitch_chains {chains band_height avoid_last} {
  set block [ord::get_db_block]
  set clock_of [scan_register_clocks]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {![dict exists $clock_of [$inst getName]]} {
      error "scan flop [$inst getName] has no clock"
    }
    dict lappend by_clock [dict get $clock_of [$inst getName]] $inst
  }
  set chains_of {}
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 0] $chain
  }
  dict for {clock flops} $by_clock {
    if {![dict exists $chains_of $clock]} {
      error "no scan chain is planned for the [llength $flops] flops of clock $clock"
    }
  }

  set total 0
  dict for {clock clock_chains} $chains_of {
    if {![dict exists $by_clock $clock]} {
      error "scan chains are planned for clock $clock, which clocks no flop"
    }
    set flops {}
    foreach flop [dict get $by_clock $clock] {
      lappend flops [list [lindex [$flop getLocation] 0] $flop]
    }
    set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
    set count [llength $clock_chains]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    foreach chain $clock_chains {
      lassign $chain chain_clock in_port out_port
      set column [lrange $flops 0 [expr {$size - 1}]]
      set flops [lrange $flops $size end]
      set order [scan_serpentine $column $band_height]

      set last [expr {[llength $order] - 1}]
      while {$last > 0 && ([name_matches [[lindex $order $last] getName] $avoid_last]
                           || ![scan_has_reset [lindex $order $last]])} {
        incr last -1
      }
      if {![scan_has_reset [lindex $order $last]]} {
        error "scan chain $in_port -> $out_port has no flop with a reset to end on"
      }
      if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
          [list [lindex $order $last]]]
      }

      set previous [scan_port_net $block $in_port]
      foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
          $q connect $previous
        }
      }
      scan_drive_port $block $out_port $previous
      utl::info FLW 2 "Scan chain $in_port -> $out_port on $clock: [llength $order] flops, last [[lindex $order end] getName]."
      incr total [llength $order]
    }
  }
  return $total
}

# The scan output is tied low in the RTL: its tie cell goes when nothing else reads it.
proc scan_drive_port {block port_name net} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan port $port_name does not exist"
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

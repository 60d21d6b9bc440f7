# SPARE GROUP
# The cells of one group, by role. Every input is held low by one of the group's tie cells, at most
# spare_tie_fanout pins each, and every output is left open. A flop's clock and reset pins are tied
# too, so it loads no clock tree and holds 0.
set spare_roles {
  flop0 sg13g2_dfrbp_1
  flop1 sg13g2_dfrbp_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  inv sg13g2_inv_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf sg13g2_buf_2
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8

# Cells that the layout adds carry these prefixes. They are left out of the reach of the groups, since
# a functional change is made in the synthesized logic.
set spare_layout_prefixes {rebuffer fanout load_slew max_length max_cap input output wire split clkbuf clkload
  hold ANTENNA PHY TAP spare_}

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {fill|decap|antenna|tie} [$master getName]]} {
    return 0
  }
  set name [$inst getName]
  foreach prefix $::spare_layout_prefixes {
    if {[string match ${prefix}* $name]} {
      return 0
    }
  }
  return 1
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# GROUP SITES
# Candidate sites lie on a hexagonal lattice of spare_pitch um, whose farthest point is pitch / sqrt(3)
# from a site. Each logic cell is taken by its nearest site, and a site that takes no cell gets no
# group. A group stands on the logic cell nearest its site, so that it lies inside the placed logic.
# Where that leaves a logic cell beyond spare_reach, another group stands on the farthest such cell,
# until none is left.
proc spare_sites {block pitch reach extra} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [expr {$pitch * $dbu}]
  set row_step [expr {$step * sqrt(3) / 2}]
  set cells {}
  foreach inst [$block getInsts] {
    if {[spare_is_logic $inst]} {
      lappend cells [spare_center $inst]
    }
  }

  # Nearest lattice site of each logic cell
  set taken [dict create]
  foreach cell $cells {
    lassign $cell x y
    set row [expr {int(floor(($y - $y0) / $row_step))}]
    set best {}
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}] [expr {$row + 2}]] {
      set shift [expr {($r % 2) ? $step / 2 : 0}]
      set column [expr {int(floor(($x - $x0 - $shift) / $step))}]
      foreach c [list [expr {$column - 1}] $column [expr {$column + 1}] [expr {$column + 2}]] {
        set site_x [expr {$x0 + $shift + $c * $step}]
        set site_y [expr {$y0 + $r * $row_step}]
        set distance [expr {hypot($x - $site_x, $y - $site_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $site_x $site_y $x $y]
        }
      }
    }
    lassign $best distance site_x site_y
    set key "$site_x,$site_y"
    if {![dict exists $taken $key] || $distance < [lindex [dict get $taken $key] 0]} {
      dict set taken $key [list $distance $x $y]
    }
  }
  set sites {}
  dict for {key nearest} $taken {
    lappend sites [lrange $nearest 1 2]
  }

  # Extra groups beside named logic
  foreach {pattern count} $extra {
    set members {}
    foreach inst [$block getInsts] {
      if {[spare_is_logic $inst] && [string match $pattern [$inst getName]]} {
        lappend members [spare_center $inst]
      }
    }
    if {![llength $members]} {
      error "no logic cell matches $pattern for its extra spare groups"
    }
    set members [lsort -real -index 0 $members]
    for {set index 0} {$index < $count} {incr index} {
      lappend sites [lindex $members [expr {int(($index + 0.5) * [llength $members] / $count)}]]
    }
  }

  # Cells still out of reach
  set limit [expr {$reach * $dbu}]
  while 1 {
    set worst {}
    foreach cell $cells {
      lassign $cell x y
      set nearest {}
      foreach site $sites {
        set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $limit && ($worst eq {} || $nearest > [lindex $worst 0])} {
        set worst [list $nearest $x $y]
      }
    }
    if {$worst eq {}} {
      break
    }
    lappend sites [lrange $worst 1 2]
  }
  return $sites
}

# GROUP INSERTION
# A group stands in three rows about its site, about 20 um wide, and detailed placement legalizes it.
# Its cells are kept from repair and resizing, which would take out cells whose outputs are open.
set spare_rows {
  {flop0 nand2 nor2 and2}
  {flop1 or2 inv buf}
  {mux2 xor2 tie0 tie1 tie2}
}

proc spare_insert_groups {block sites} {
  set libs [[$block getDb] getLibs]
  set masters [dict create]
  foreach {role master_name} $::spare_roles {
    dict set masters $role [spare_find_master $libs $master_name]
  }
  set tie_master [spare_find_master $libs $::spare_tie_master]
  set height [$tie_master getHeight]
  set groups 0
  foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
    set prefix [format "spare_%03d" $groups]
    lassign $site site_x site_y
    set members {}
    set inputs {}
    foreach {role master_name} $::spare_roles {
      set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_$role]
      dict set members $role $inst
      foreach mterm [[dict get $masters $role] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
    set nets {}
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$ties]
      dict set members tie$ties $tie
      set net [odb::dbNet_create $block ${prefix}_low$ties]
      $net setSigType SIGNAL
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend nets $net
      incr ties
    }

    # Rows about the site
    set y [expr {int(round($site_y - 1.5 * $height))}]
    foreach row $::spare_rows {
      set width 0
      foreach role $row {
        if {[dict exists $members $role]} {
          incr width [[[dict get $members $role] getMaster] getWidth]
        }
      }
      set x [expr {int(round($site_x - $width / 2.0))}]
      foreach role $row {
        if {[dict exists $members $role]} {
          set inst [dict get $members $role]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr x [[$inst getMaster] getWidth]
        }
      }
      incr y $height
    }
    if {[dict size $members] != [llength [concat {*}$::spare_rows]]} {
      error "the spare rows place [llength [concat {*}$::spare_rows]] cells, a group has [dict size $members]"
    }
    foreach member [concat [dict values $members] $nets] {
      $member setDoNotTouch 1
    }
    incr groups
  }
  return $groups
}

proc spare_find_master {libs name} {
  foreach lib $libs {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name for the spare groups"
}

# SPARE REPORT
# Each group's place and the farthest logic cell from any group, measured on the placed cells.
proc spare_report {block file_name} {
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] match group]} {
      dict lappend groups $group [spare_center $inst]
    }
  }
  set centers {}
  dict for {group points} $groups {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centers [list $group [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] [llength $points]]
  }
  set worst {0 none}
  set logic 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![regexp {fill|decap} [$master getName]]} {
      incr cells
    }
    if {![spare_is_logic $inst]} {
      continue
    }
    incr logic
    lassign [spare_center $inst] x y
    set nearest {}
    foreach center $centers {
      set distance [expr {hypot($x - [lindex $center 1], $y - [lindex $center 2])}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest [$inst getName]]
    }
  }
  set spare_cells [tcl::mathop::+ 0 {*}[lmap center $centers { lindex $center 3 }]]
  set out [open $file_name w]
  puts $out [format "groups %d, spare cells %d of %d standard cells (%.2f%%), logic cells %d" [llength $centers] \
    $spare_cells $cells [expr {100.0 * $spare_cells / max($cells, 1)}] $logic]
  puts $out [format "farthest logic cell %.1f um from a group (%s)" [expr {[lindex $worst 0] / $dbu}] [lindex $worst 1]]
  puts $out [format "%-10s %10s %10s %6s" group x_um y_um cells]
  foreach center $centers {
    puts $out [format "%-10s %10.1f %10.1f %6d" [lindex $center 0] [expr {[lindex $center 1] / $dbu}] \
      [expr {[lindex $center 2] / $dbu}] [lindex $center 3]]
  }
  close $out
  return [list [llength $centers] $spare_cells [expr {[lindex $worst 0] / $dbu}]]
}

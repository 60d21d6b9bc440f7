# CLOCK PLAN
# Places of the core_clk trunk, its H and the regional gates, from the die, the partitions and the clock
# pin. The trunk runs from the scan clock mux east along the south channel, then north in the channel
# between the two south partitions to the tap at the foot of the strip. From the tap, the west and east
# arms of the H run along the foot of the strip and up to a junction at the strip's middle height, across
# from the partition clock pins, and each junction feeds the gates of the partition below and above it.
# The third arm has the same length, folded beside the tap, and its junction feeds the top datapath's
# gate and the root of the ungated tree at the same distance as the partition gates.
proc clock_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plan {}

  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  dict set plan mux [list $pin_x $::trunk_row_offset]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      regexp {(\d+)$} [$inst getName] -> index
      lassign [[$inst findITerm core_clk] getAvgXY] found x y
      dict set pins $index [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict set boxes $index [$inst getBBox]
    }
  }
  set strip_bottom [expr {double([[dict get $boxes 0] yMax]) / $dbu}]
  set strip_top [expr {double([[dict get $boxes 2] yMin]) / $dbu}]
  set middle [expr {($strip_bottom + $strip_top) / 2}]
  set centre [expr {double([[dict get $boxes 0] xMax] + [[dict get $boxes 1] xMin]) / 2 / $dbu}]

  # regional gates
  foreach index {0 1 2 3} {
    lassign [dict get $pins $index] x y
    set gate_y [expr {$index < 2 ? $strip_bottom + $::gate_offset : $strip_top - $::gate_offset}]
    dict set plan gate_part$index [list $x $gate_y]
  }
  set branch [expr {$middle - ($strip_bottom + $::gate_offset)}]

  # trunk
  set tap_y [expr {$strip_bottom + $::tap_offset}]
  dict set plan trunk [list [list $pin_x $::trunk_row_offset] [list $centre $::trunk_row_offset] [list $centre $tap_y]]

  # arms of the H
  set west_x [lindex [dict get $pins 0] 0]
  set east_x [lindex [dict get $pins 1] 0]
  dict set plan arm_west [list [list $centre $tap_y] [list $west_x $tap_y] [list $west_x $middle]]
  dict set plan arm_east [list [list $centre $tap_y] [list $east_x $tap_y] [list $east_x $middle]]
  set length [expr {abs($centre - $west_x) + $middle - $tap_y}]
  set fold_low [expr {$tap_y + $::fold_gap}]
  set fold_high [expr {$tap_y + 2 * $::fold_gap}]
  set reach [expr {($length - 2 * $::fold_gap) / 2}]
  dict set plan arm_top [list [list $centre $tap_y] [list $centre $fold_low] [list [expr {$centre + $reach}] $fold_low] \
    [list [expr {$centre + $reach}] $fold_high] [list $centre $fold_high]]
  dict set plan gate_top [list [expr {$centre - $branch}] $fold_high]
  dict set plan ungated_root [list [expr {$centre + $branch}] $fold_high]
  return $plan
}

# Points spaced evenly along a path, at most the given distance apart; the path's end is the last point.
proc clock_path_points {path spacing} {
  set length 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {int(ceil($length / $spacing))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set left [expr {$length * $step / $count}]
    for {set index 1} {$index < [llength $path]} {incr index} {
      lassign [lindex $path [expr {$index - 1}]] x0 y0
      lassign [lindex $path $index] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $piece + 1e-6 || $index == [llength $path] - 1} {
        set share [expr {$piece > 0 ? $left / $piece : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        break
      }
      set left [expr {$left - $piece}]
    }
  }
  return $points
}

# Puts a cell in the row nearest to (x, y) in um that has room for it there, on the site grid, clear of
# the cells placed by this proc before, and holds it there.
proc clock_place {inst x y status} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set want_x [expr {round($x * $dbu) - $width / 2}]
  set want_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x [expr {[$box xMin] + round(double($want_x - [$box xMin]) / $site) * $site}]
    set row_x [expr {max([$box xMin], min($row_x, [$box xMax] - $width))}]
    while {[clock_place_taken $row_x [$box yMin] $width $height] && $row_x + $width <= [$box xMax]} {
      incr row_x $site
    }
    if {$row_x + $width > [$box xMax] || [clock_place_taken $row_x [$box yMin] $width $height]} {
      continue
    }
    set cost [expr {abs($row_x - $want_x) + abs([$box yMin] - $want_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row_x [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "clock plan: no row has room for [$inst getName] near $x $y"
  }
  lassign $best cost row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus $status
  lappend ::clock_placed [list $row_x $row_y [expr {$row_x + $width}] [expr {$row_y + $height}]]
}

proc clock_place_taken {x y width height} {
  if {![info exists ::clock_placed]} {
    return 0
  }
  foreach box $::clock_placed {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
      return 1
    }
  }
  return 0
}

# CLOCK NETS
# The register and block clock pins below a clock net, through buffers and gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL")} {
        lappend sinks $iterm
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $sinks
}

# The output net of the scan clock mux above a clock net, through buffers and gates.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match u_clock_mux_* [$driver getName]]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Mean late arrival over the sinks below the nets, plus an offset, in a scene.
proc clock_mean_arrival {nets offset scene} {
  set arrivals {}
  foreach net $nets {
    foreach iterm [clock_sinks $net] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [expr {[clock_arrival $pin $scene] + $offset}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Adds cells (clock_delay_buffer unless named) in front of the given clock input pins until the sinks
# below the early nets reach the mean arrival of those below the late net, in the given scene. With
# estimate 0 the parasitics at hand (read from extraction) are kept.
proc clock_balance {late_net early_nets inputs offset prefix {scene ""} {master ""} {estimate 1}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::clock_delay_buffer
  }
  set gain 0.1
  for {set stage 0} {$stage <= $::clock_delay_stages} {incr stage} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set target [clock_mean_arrival [list $late_net] 0.0 $scene]
    set early [clock_mean_arrival $early_nets $offset $scene]
    if {$stage} {
      set gain [expr {max($early - $last, 0.01)}]
    }
    utl::info FLW 40 [format "%s: %d stages, mean arrival %.3f ns against %.3f ns" $prefix $stage $early $target]
    if {$target - $early < $gain / 2 || $stage == $::clock_delay_stages} {
      return
    }
    set last $early
    foreach iterm $inputs {
      set name ${prefix}_[llength [$block getInsts]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [$iterm getNet]
      set kept [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      [$buffer findITerm A] connect $net
      set out [odb::dbNet_create $block ${name}_out]
      $out setSigType CLOCK
      [$buffer findITerm X] connect $out
      $iterm connect $out
      [$iterm getInst] setDoNotTouch $kept
    }
  }
}

# ROW FILL NEAR LOGIC ONLY
# Decap and filler cells stay beside the logic: along each row, a run of abutting decap and filler cells
# keeps $keep um next to each logic cell that bounds it, and loses the rest when it is $min_run um long
# or longer, where the row that shares its n-well loses it too. The row stretches that this empties hold
# no cell at all; the fill stage puts Activ, GatPoly and Metal1 fill there (fill.py), as it does outside
# the rows.
#
# The reason is the kit's density deck. Its Metal1 window rules took most of its time on the filled
# layouts, and on the partition two fifths of that went on the Metal1 of decap cells far from any logic,
# whose plates join the rails into combs a row long (density-r05 in the run records).
#
#   trim_row_fill MASTERS KEEP_UM MIN_RUN_UM ?MIN_COMMON_UM?   returns the number of cells removed
proc trim_row_fill {masters keep min_run {min_common 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep_dbu [expr {round($keep * $dbu)}]
  set min_dbu [expr {round($min_run * $dbu)}]
  set common_dbu [expr {round($min_common * $dbu)}]
  if {$min_dbu < 2 * $keep_dbu} {
    error "trim_row_fill: a run of $min_run um can't keep $keep um at each end"
  }
  set trimmable [dict create]
  foreach name $masters {
    dict set trimmable $name 1
  }
  # Rows by their lower edge, with the row that shares their n-well: an upright row (R0) shares it with
  # the mirrored row above it, a mirrored row (MX) with the upright row below.
  set partner [dict create]
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set height [[$row getSite] getHeight]
    dict set partner $y [expr {[$row getOrient] eq "R0" ? $y + $height : $y - $height}]
  }
  # Standard cells by row (the lower edge of their box), each as {x0 x1 trimmable instance}.
  set lines [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] [dict exists $trimmable [$master getName]] $inst]
  }
  # Stretches that each row could lose: of each run of abutting trimmable cells that is min_run long or
  # longer, all but keep next to each logic cell that bounds it.
  set windows [dict create]
  dict for {y items} $lines {
    set items [lsort -integer -index 0 $items]
    dict set lines $y $items
    set runs {}
    set run {}
    set left_logic 0
    set prev_x1 ""
    set prev_logic 0
    foreach item $items {
      lassign $item x0 x1 trim
      set abuts [expr {$prev_x1 ne "" && $x0 == $prev_x1}]
      if {$trim} {
        if {[llength $run] && !$abuts} {
          lappend runs [list $run $left_logic 0]
          set run {}
        }
        if {![llength $run]} {
          set left_logic [expr {$abuts && $prev_logic}]
        }
        lappend run $item
      } elseif {[llength $run]} {
        lappend runs [list $run $left_logic $abuts]
        set run {}
      }
      set prev_x1 $x1
      set prev_logic [expr {!$trim}]
    }
    if {[llength $run]} {
      lappend runs [list $run $left_logic 0]
    }
    set found {}
    foreach entry $runs {
      lassign $entry run left right
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {$end - $start >= $min_dbu} {
        lappend found [list [expr {$start + ($left ? $keep_dbu : 0)}] [expr {$end - ($right ? $keep_dbu : 0)}]]
      }
    }
    dict set windows $y $found
  }
  # A row loses only what the row sharing its n-well loses too, so that the two wells end together: a
  # well that ends in one row where the other's begins, less than a cell apart, breaks the kit's NW.b.
  # Each row removes whole cells only, so the two rows' gaps differ by up to a cell at each end. A common
  # stretch shorter than min_common is left alone: where it held one cell of each row, the two gaps
  # overlapped by under a micron and cut the well with a notch that NW.b takes (so-eco-top).
  set removed 0
  dict for {y items} $lines {
    set own [dict get $windows $y]
    set other [dict get $partner $y]
    if {[dict exists $windows $other]} {
      set common {}
      foreach a $own {
        foreach b [dict get $windows $other] {
          set from [expr {max([lindex $a 0], [lindex $b 0])}]
          set to [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$to > $from && $to - $from >= $common_dbu} {
            lappend common [list $from $to]
          }
        }
      }
      set own $common
    } elseif {[dict exists $lines $other]} {
      set own {}
    }
    foreach window $own {
      lassign $window from to
      foreach item $items {
        lassign $item x0 x1 trim inst
        if {$trim && $x0 >= $from && $x1 <= $to} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
    }
  }
  return $removed
}

# ROW FILL NEAR LOGIC ONLY
# Decap and filler cells stay beside the logic: along each row, a run of abutting decap and filler cells
# keeps $keep um next to each logic cell that bounds it, and loses the rest when it is $min_run um long
# or longer. The row stretches that this empties hold no cell at all; the fill stage puts Activ,
# GatPoly and Metal1 fill there (fill.py), as it does outside the rows.
#
# The reason is the kit's density deck. Its Metal1 window rules took most of its time on the filled
# layouts, and on the partition two fifths of that went on the Metal1 of decap cells far from any logic,
# whose plates join the rails into combs a row long (density-r05 in the run records).
#
#   trim_row_fill MASTERS KEEP_UM MIN_RUN_UM   returns the number of cells removed
proc trim_row_fill {masters keep min_run} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep_dbu [expr {round($keep * $dbu)}]
  set min_dbu [expr {round($min_run * $dbu)}]
  if {$min_dbu < 2 * $keep_dbu} {
    error "trim_row_fill: a run of $min_run um can't keep $keep um at each end"
  }
  set trimmable [dict create]
  foreach name $masters {
    dict set trimmable $name 1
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
  set removed 0
  dict for {y items} $lines {
    # Runs: maximal sequences of abutting trimmable cells, each with whether a logic cell abuts it on
    # the left and on the right.
    set runs {}
    set run {}
    set left_logic 0
    set prev_x1 ""
    set prev_logic 0
    foreach item [lsort -integer -index 0 $items] {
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
      } else {
        if {[llength $run]} {
          lappend runs [list $run $left_logic $abuts]
          set run {}
        }
      }
      set prev_x1 $x1
      set prev_logic [expr {!$trim}]
    }
    if {[llength $run]} {
      lappend runs [list $run $left_logic 0]
    }
    foreach entry $runs {
      lassign $entry run left right
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {$end - $start < $min_dbu} {
        continue
      }
      set from [expr {$start + ($left ? $keep_dbu : 0)}]
      set to [expr {$end - ($right ? $keep_dbu : 0)}]
      foreach item $run {
        lassign $item x0 x1 trim inst
        if {$x0 >= $from && $x1 <= $to} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
    }
  }
  return $removed
}

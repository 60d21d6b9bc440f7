set ::env(INPUT_DB) $::env(CHECK_DB)
source flow/common/setup.tcl
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(CHECK_DB)]]_$::env(MODE)
set failures {}

# A spare flop's clock pin on a tie net of its own group.
proc spare_clock_tied {pin_name} {
  if {![regexp {^(spare_[0-9]+)_flop[0-9]+/CLK$} $pin_name match group]} {
    return 0
  }
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ${group}_tie* [[$driver getInst] getName]] &&
                [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# CONSTRAINTS
foreach unmatched $unmatched_constraints {
  lappend failures "constraint matches nothing: $unmatched"
}
# The functional constraints must keep the block's clock period.
set period_found 0
foreach clock [all_clocks] {
  if {abs([get_property $clock period] - $clock_period) < 0.0005} {
    set period_found 1
  }
}
if {$::env(MODE) eq "func" && !$period_found} {
  lappend failures "no clock of the constraints has the block's period of $clock_period ns"
}

# Gaps in the constraints, by the timer's own check. Two gaps are allowed. One is an asynchronous
# input of the block's list without an input delay, where every path from it ends under a
# set_max_delay bound. The other is the clock pin of a spare flop, tied low by its own group's tie cell.
check_setup -verbose > $reports/${stage}_check_setup.rpt
set gap ""
set in_file [open $reports/${stage}_check_setup.rpt]
foreach line [split [read $in_file] \n] {
  # The timer's own messages (such as STA-3793 on pins that a model ties) are no findings of the check.
  if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
    continue
  }
  if {![string match "  *" $line]} {
    set gap $line
    if {![string match "*input ports missing set_input_delay*" $line] &&
        ![string match "*unclocked register/latch pins*" $line]} {
      lappend failures "constraint gap: $line"
    }
    continue
  }
  set port [string trim $line]
  if {[string match "*unclocked register/latch pins*" $gap]} {
    if {![spare_clock_tied $port]} {
      lappend failures "constraint gap: unclocked register pin $port"
    }
    continue
  }
  if {![string match "*input ports missing set_input_delay*" $gap]} {
    lappend failures "constraint gap: $port"
    continue
  }
  if {$port ni $asynchronous_inputs} {
    lappend failures "input $port has no input delay and is not an asynchronous input of the block"
    continue
  }
  set path_ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $path_ends]} {
    lappend failures "asynchronous input $port has no set_max_delay bound"
  }
  foreach path_end $path_ends {
    if {![$path_end is_path_delay]} {
      lappend failures "asynchronous input $port reaches [get_full_name [$path_end pin]] without a set_max_delay bound"
    }
  }
}
close $in_file

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid and clear of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
# Every supply pin of every cell and macro is on a supply net, and each supply net is one grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply net [$net getName] is not connected: $message"
  }
}

# TIMING
estimate_parasitics -placement
report_clock_slacks $reports/${stage}_summary.rpt

# VERDICT
set out [open $reports/${stage}_check.rpt w]
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out "[llength $failures] failures"
close $out
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    utl::warn FLW 30 $failure
  }
  utl::error FLW 31 "$stage failed [llength $failures] checks, see ${stage}_check.rpt"
}
utl::info FLW 32 "$stage passed the checks."

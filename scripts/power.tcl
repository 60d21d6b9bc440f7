source scripts/flat_design.tcl

# ACTIVITY
# Each window's file gives a bit's transitions per ns and its share of time high, by the RTL's names. A
# register of the netlists keeps its RTL name up to the suffix that synthesis appends. The kit has no
# flop with a set, so a register that resets to 1 (suffix _PP1_, _PN1P_ and the like) holds the
# complement of its RTL value.
proc read_activity {file_name} {
  set activity {}
  set in [open [require_file $file_name]]
  while {[gets $in line] >= 0} {
    if {[string index $line 0] ne "#"} {
      dict set activity [lindex $line 0] [lrange $line 1 2]
    } else {
      set ::activity_windows([file rootname [file tail $file_name]]) [string trim [string range $line 1 end]]
    }
  }
  close $in
  if {![dict size $activity]} {
    error "no activity in $file_name"
  }
  return $activity
}

set registers {}
foreach cell [all_registers -edge_triggered] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend registers $cell
  }
}
set inputs [lmap port [all_inputs] { expr {[get_property $port is_clock] ? [continue] : $port} }]

proc annotate {activity} {
  upvar registers registers inputs inputs
  set matched 0
  foreach cell $registers {
    set full_name [get_full_name $cell]
    regsub {\$.*$} [string map {\\ {}} $full_name] {} name
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      if {[regexp {\$_S?DFFE?_[NP][NP]1} $full_name]} {
        set duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -density $density -duty $duty
      incr matched
    }
  }
  set ports 0
  foreach port $inputs {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
      incr ports
    }
  }
  list $matched $ports
}

# Power of the standard cells alone: every group but the macros and pads.
proc cell_power {} {
  with_output_to_variable text {report_power}
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
        internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  if {![dict exists $groups Total]} {
    error "no power report"
  }
  set cells {}
  foreach column {0 1 2 3} {
    set sum 0.0
    foreach group {Sequential Combinational Clock} {
      set sum [expr {$sum + [lindex [dict get $groups $group] $column]}]
    }
    lappend cells [expr {$sum * 1e3}]
  }
  lappend cells [expr {[lindex [dict get $groups Clock] 3] * 1e3}]
  lappend cells [expr {[lindex [dict get $groups Macro] 3] * 1e3}]
  lappend cells [expr {[lindex [dict get $groups Sequential] 3] * 1e3}]
  lappend cells [expr {[lindex [dict get $groups Combinational] 3] * 1e3}]
  return $cells
}

# WINDOWS
set lines [list "Standard-cell power, mode $::env(MODE), corner $::env(CORNER)" $views \
  "activity: $::env(ACTIVITY_SOURCE)" ""]
lappend lines [format "%-6s %10s %10s %10s %10s %10s %10s  %s" window internal_mw switching_mw leakage_mw \
  total_mw clock_mw macros_mw annotated]
set totals {}
foreach window {load idle} {
  set activity [read_activity $::env([string toupper $window]_ACTIVITY)]
  lassign [annotate $activity] matched ports
  set share [expr {100.0 * $matched / [llength $registers]}]
  if {$share < $::env(MIN_ANNOTATED_PCT)} {
    error [format "the %s activity names only %d of %d registers (%.1f%%)" $window $matched [llength $registers] $share]
  }
  lassign [cell_power] internal switching leakage total clock macros sequential combinational
  dict set totals $window $total
  dict set groups $window [format "%-6s sequential %.3f mW, combinational %.3f mW, clock %.3f mW" $window \
    $sequential $combinational $clock]
  lappend lines [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f  %d of %d registers, %d of %d inputs" \
    $window $internal $switching $leakage $total $clock $macros $matched [llength $registers] $ports [llength $inputs]]
}

foreach window {load idle} {
  lappend lines "  $::activity_windows($window)"
}
lappend lines "" "by group:"
foreach window {load idle} {
  lappend lines "  [dict get $groups $window]"
}

# RATIO
set ratio [expr {100.0 * [dict get $totals idle] / [dict get $totals load]}]
set verdict [expr {$ratio <= $::env(IDLE_POWER_LIMIT_PCT) ? "PASS" : "FAIL"}]
if {!$::env(POWER_LIMIT_BINDS)} {
  set verdict "reported only"
}
lappend lines "" [format "idle / full load %.2f %%  limit %s %%  %s" $ratio $::env(IDLE_POWER_LIMIT_PCT) $verdict]

file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

if {$verdict eq "FAIL"} {
  exit 1
}

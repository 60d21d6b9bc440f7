proc require_file {name} {
  if {![file readable $name]} {
    error "missing input: $name"
  }
  return $name
}

# LIBRARIES AND DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty [require_file $lib]
}
read_db [require_file $::env(DESIGN_DB)]
set spef [require_file $::env(SPEF)]
read_spef $spef

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, so the parasitics are read first.
# The loads that the constraints put on the port nets are timed only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
read_spef $spef

# A timed net without parasitics means that the SPEF belongs to another layout. Unread SRAM outputs,
# unused port bits and tie nets carry no timing and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [get_property $pin slack_max] ne "INF"} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 19] "\n"]
  error "[llength $unannotated] timed drivers have no parasitics in $spef"
}

# SLACK
# The worst path of each path group, with its end point and the kind of check there.
set check $::env(CHECK)
set path_delay [dict get {setup max hold min} $check]
set lines [list "Timing with fill, $::env(LEVEL), mode $::env(MODE), corner $::env(CORNER), parasitics $::env(STATE)" \
  "spef $spef" "" "RESULTS"]
set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
  error "no $check paths in mode $::env(MODE)"
}
foreach path $paths {
  set group [string map {" " _} [$path path_group]]
  set role [string map {" " _} [$path check_role]]
  lappend lines [format "slack %s %s %.3f %s %s" $group $role [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# CORE_CLK TRUNK AND H
# Late arrival at the end of the trunk, at the junction of each arm of the H, at the regional gates and at
# the partitions' clock pins. Skew is the spread of the arrival midway between early and late, as in
# the clock report.
proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc chain_end {prefix} {
  set last -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index] && $index > $last} {
      set last $index
    }
  }
  if {$last < 0} {
    error "no buffer ${prefix}_* in the design"
  }
  return [get_pins ${prefix}_$last/X]
}

proc group_figures {label pins} {
  upvar lines lines
  set late [lmap pin $pins { late_arrival $pin }]
  set mid [lmap pin $pins { mid_arrival $pin }]
  lappend lines [format "clock %s insertion %.3f" $label [tcl::mathfunc::max {*}$late]]
  lappend lines [format "clock %s skew %.3f" $label [expr {[tcl::mathfunc::max {*}$mid] - [tcl::mathfunc::min {*}$mid]}]]
}

if {[info exists ::env(PARTITIONS)] && $::env(MODE) eq "func"} {
  lappend lines [format "clock tap insertion %.3f" [late_arrival [chain_end clock_trunk]]]
  set junctions [lmap arm {west east top} { chain_end clock_arm_$arm }]
  group_figures junctions $junctions
  set gate_pins {}
  foreach gate $::env(REGIONAL_GATES) {
    set pin [get_pins -quiet "$gate.*/CLK"]
    if {[llength $pin] != 1} {
      error "regional gate $gate: expected one clock pin, found [llength $pin]"
    }
    lappend gate_pins $pin
  }
  group_figures gates $gate_pins
  set partition_pins [lmap partition $::env(PARTITIONS) { get_pins $partition/core_clk }]
  group_figures partitions $partition_pins
  foreach pin [concat $junctions $gate_pins $partition_pins] {
    lappend lines [format "arrival %s %.3f %.3f" [get_full_name $pin] [late_arrival $pin] [mid_arrival $pin]]
  }
}
lappend lines "END"

# REPORT
with_output_to_variable text {report_checks -path_delay $path_delay -group_path_count 1 -fields {slew cap fanout}}
file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
puts $out "\nWORST $check PATH OF EACH GROUP\n$text"
close $out
puts [join $lines "\n"]

source scripts/flat_design.tcl

# SLACK BY CLOCK
# Worst and total negative slack and failing endpoints for each capture clock, over every endpoint.
proc clock_slacks {path_delay} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
    dict lappend slacks $name [sta::time_sta_ui [$path_end slack]]
  }
  set rows {}
  dict for {name values} $slacks {
    set negative [lmap value $values { expr {$value < 0 ? $value : [continue]} }]
    lappend rows [list $name [tcl::mathfunc::min {*}$values] [tcl::mathop::+ 0.0 {*}$negative] \
      [llength $negative] [llength $values]]
  }
  return [lsort -index 0 $rows]
}

# REPORT
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set summary [list "Flat timing, mode $::env(MODE), corner $::env(CORNER)" $views ""]
lappend summary [format "%-6s %-10s %9s %11s %8s %9s" check clock wns_ns tns_ns failing endpoints]
set paths {}
set missed 0
foreach check $::env(CHECKS) {
  set path_delay [dict get {setup max hold min} $check]
  set rows [clock_slacks $path_delay]
  if {![llength $rows]} {
    error "no $check endpoints found in mode $::env(MODE)"
  }
  foreach row $rows {
    lassign $row clock worst total failing endpoints
    lappend summary [format "%-6s %-10s %9.3f %11.3f %8d %9d" $check $clock $worst $total $failing $endpoints]
    if {$worst < 0} {
      incr missed
    }
  }
  with_output_to_variable text {report_checks -path_delay $path_delay -group_path_count 1 -fields {slew cap fanout}}
  append paths "WORST $check PATH OF EACH CLOCK\n$text\n"
}
lappend summary "" [expr {$missed ? "RESULT FAIL ($missed clocks with negative slack)" : "RESULT PASS"}]

set out [open $report_file w]
puts $out [join $summary "\n"]
puts $out ""
puts $out $paths
close $out
puts [join $summary "\n"]
puts $paths

if {$missed} {
  exit 1
}

source scripts/flat_design.tcl

if {!$::clock_tree_built} {
  error "the clock report needs both levels after clock tree synthesis"
}

# Insertion is the late arrival with the constraints' derates. Spreads and offsets use the arrival midway
# between early and late, so that on-chip variation stays with slack and is not counted twice.
proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Clock pins of the registers and SRAMs that the clock reaches, at the top and in every partition.
proc clock_sinks {clock_name} {
  set sinks {}
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    if {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    error "no register or SRAM clock pin is reached by $clock_name"
  }
  return $sinks
}

# The registers that take an SRAM's read data, directly or through buffers.
proc output_registers {macro} {
  set registers {}
  set pins [get_pins -of_objects $macro -filter "direction == output"]
  for {set depth 0} {$depth < 4 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {$lib_cell eq ""} {
          continue
        }
        if {[get_property $lib_cell is_buffer]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $load lib_pin_name] eq "D"} {
          set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
          if {$clock_pin ne ""} {
            dict set registers [get_full_name $clock_pin] $clock_pin
          }
        }
      }
    }
    set pins $next
  }
  return [dict values $registers]
}

# CHECKS
file mkdir [file dirname $::env(REPORT)]
set lines [list "Clock report on flat timing, mode $::env(MODE), corner $::env(CORNER)" $views ""]
set missed 0
proc figure {name value limit {detail ""}} {
  upvar lines lines missed missed
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr missed
  }
  lappend lines [format "%-44s %8.3f ns  limit %6.3f ns  %s  %s" $name $value $limit $verdict $detail]
}

proc spread {pins} {
  set arrivals [lmap pin $pins { mid_arrival $pin }]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc worst_pin {pins} {
  set worst [lindex $pins 0]
  foreach pin $pins {
    if {[late_arrival $pin] > [late_arrival $worst]} {
      set worst $pin
    }
  }
  return $worst
}

# CORE_CLK INSERTION AND SKEW
set core_sinks [clock_sinks core_clk]
set core_macros {}
foreach pin $core_sinks {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend core_macros $pin
  }
}
set worst [worst_pin $core_sinks]
figure "core_clk insertion, latest sink" [late_arrival $worst] $::env(CORE_INSERTION_LIMIT) [get_full_name $worst]
lassign [spread $core_sinks] earliest latest
figure "core_clk skew over [llength $core_sinks] sinks" [expr {$latest - $earliest}] $::env(CORE_SKEW_LIMIT) \
  [format "%.3f to %.3f ns, [llength $core_macros] SRAM pins included" $earliest $latest]

# Each level alone, for the diagnosis of a miss.
foreach pin $core_sinks {
  set level top
  foreach partition $partitions {
    if {[string match $partition/* [get_full_name $pin]]} {
      set level $partition
    }
  }
  lappend level_sinks($level) $pin
}
foreach level [concat top $partitions] {
  lassign [spread $level_sinks($level)] low high
  lappend lines [format "  %-42s %4d sinks, %.3f to %.3f ns" $level [llength $level_sinks($level)] $low $high]
}

# TRUNK ARRIVAL AT THE REGIONAL GATES
set gate_pins {}
foreach gate $::env(REGIONAL_GATES) {
  set pin [get_pins -quiet "$gate.*/CLK"]
  if {[llength $pin] != 1} {
    error "regional gate $gate: expected one clock pin, found [llength $pin]"
  }
  lappend gate_pins $pin
}
lassign [spread $gate_pins] earliest latest
figure "trunk arrival spread at the regional gates" [expr {$latest - $earliest}] $::env(GATE_SPREAD_LIMIT) \
  [format "%.3f to %.3f ns" $earliest $latest]
foreach pin $gate_pins {
  lappend lines [format "  %-42s %.3f ns" [get_full_name $pin] [mid_arrival $pin]]
}

# SRAM CLOCK PINS AGAINST THEIR REGISTERS
# The offset is the SRAM clock pin's arrival less the mean of its read data registers.
set worst_offset 0.0
set worst_name ""
set offset_lines {}
foreach pin $core_macros {
  set macro [get_cells -of_objects $pin]
  set registers [output_registers $macro]
  if {![llength $registers]} {
    continue
  }
  set arrivals [lmap register $registers { mid_arrival $register }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {[mid_arrival $pin] - $mean}]
  lappend offset_lines [format "  %-42s %+.3f ns against %d registers (%.3f to %.3f ns)" [get_full_name $pin] $offset \
    [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {abs($offset) >= abs($worst_offset)} {
    set worst_offset $offset
    set worst_name [get_full_name $pin]
  }
}
if {![llength $offset_lines]} {
  error "no SRAM on core_clk drives a register"
}
figure "SRAM clock offset from its registers" [expr {abs($worst_offset)}] $::env(SRAM_OFFSET_LIMIT) $worst_name
lappend lines {*}$offset_lines

# EQ_CLK INSERTION AND SKEW
set eq_sinks [clock_sinks eq_clk]
set worst [worst_pin $eq_sinks]
figure "eq_clk insertion, latest sink" [late_arrival $worst] $::env(EQ_INSERTION_LIMIT) [get_full_name $worst]
lassign [spread $eq_sinks] earliest latest
figure "eq_clk skew over [llength $eq_sinks] sinks" [expr {$latest - $earliest}] $::env(EQ_SKEW_LIMIT) \
  [format "%.3f to %.3f ns" $earliest $latest]

# REG_CLK, REPORTED ONLY
set reg_sinks [clock_sinks reg_clk]
lassign [spread $reg_sinks] earliest latest
lappend lines [format "%-44s %8.3f ns  %s" "reg_clk insertion, latest sink" [late_arrival [worst_pin $reg_sinks]] \
  [get_full_name [worst_pin $reg_sinks]]]
lappend lines [format "%-44s %8.3f ns  %.3f to %.3f ns" "reg_clk skew over [llength $reg_sinks] sinks" \
  [expr {$latest - $earliest}] $earliest $latest]

# CLOCK GATE ENABLES
# The worst setup path into each gate's enable, with the flop that launches it.
lappend lines "" "clock gate enables, worst setup path into each"
set worst_enable ""
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  set pin [get_pins [get_full_name $gate]/GATE]
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path into [get_full_name $pin]"
  }
  set slack [get_property $path slack]
  lappend lines [format "  %-42s slack %7.3f ns  from %s" [get_full_name $gate] $slack \
    [get_full_name [get_property $path startpoint]]]
  if {$worst_enable eq "" || $slack < $worst_enable} {
    set worst_enable $slack
  }
}
if {$worst_enable eq ""} {
  error "no clock gate found"
}
set verdict [expr {$worst_enable >= 0.0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr missed
}
lappend lines [format "%-44s %8.3f ns  limit  0.000 ns  %s" "worst clock gate enable slack" $worst_enable $verdict]

# ARRIVAL AT EVERY SINK
set table [open [file rootname $::env(REPORT)]_sinks.tsv w]
puts $table "clock\tpin\tlate_ns\tmid_ns"
foreach clock_name {core_clk eq_clk} sinks [list $core_sinks $eq_sinks] {
  foreach pin $sinks {
    puts $table [format "%s\t%s\t%.3f\t%.3f" $clock_name [get_full_name $pin] [late_arrival $pin] [mid_arrival $pin]]
  }
}
close $table

# REPORT
lappend lines "" [expr {$missed ? "RESULT FAIL ($missed figures over their limits)" : "RESULT PASS"}]
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

if {$missed} {
  exit 1
}

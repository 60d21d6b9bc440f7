# BLOCK SETTINGS
source $::env(BLOCK_SETUP)
if {![info exists registers_beside_macros]} {
  set registers_beside_macros {}
}
if {![info exists asynchronous_inputs]} {
  set asynchronous_inputs {}
}

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# With fast views given, hold is timed at both corners.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
}

# CONSTRAINTS
# A name in the constraints that matches nothing is kept in unmatched_constraints for the checks. The
# floorplan reads them again once the scan swap has rebuilt the flops, since exceptions that name
# registers stay with the instances that were destroyed, and the tree stage once the tree stands. With
# both corners loaded and the tree built, the other modes of the block (other_modes) are timed beside the
# main one, each at both corners, so that repair sees hold in scan shift too.
if {![info exists other_modes]} {
  set other_modes {}
}
proc read_constraints {} {
  set ::unmatched_constraints {}
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename ::$getter ::unchecked_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [::unchecked_GETTER {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched_constraints "GETTER $args"
      }
      return $found
    }]
  }
  set failed [catch {
    if {[info exists ::env(FAST_LIB_FILES)] && [llength $::other_modes] && [info exists ::clock_tree_built]} {
      read_sdc -mode func $::env(SDC_FILE)
      set scenes [lmap scene [get_scenes] { get_name $scene }]
      foreach mode $::other_modes {
        set_mode $mode
        if {"${mode}_slow" ni $scenes} {
          define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
          define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
        }
        read_sdc -mode $mode constraints/$::env(LEVEL)_$mode.sdc
      }
      set_mode func
    } else {
      read_sdc $::env(SDC_FILE)
    }
  } message options]
  foreach getter $getters {
    rename ::$getter {}
    rename ::unchecked_$getter ::$getter
  }
  if {$failed} {
    return -options $options $message
  }
}
read_constraints
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# The routing layers need the tracks that the floorplan makes.
proc set_block_routing_layers {} {
  set layers $::min_routing_layer-$::max_routing_layer
  set_routing_layers -signal $layers -clock $layers
}
if {[info exists ::env(INPUT_DB)]} {
  set_block_routing_layers
}

# TOOL SETTINGS
set repair_design_options {}
source $::env(PNR_HOOK)

# QUERIES
proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The registers that a macro's outputs drive straight into their D pins, as pairs of the macro's
# output pin and the register's D pin.
proc macro_output_registers {macro} {
  set pairs {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend pairs [list $iterm $load]
      }
    }
  }
  return $pairs
}

# REPORTS
# Worst and total negative setup slack and failing endpoints for each capture clock.
proc report_clock_slacks {file_name} {
  set worst {}
  set total {}
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || $clock eq ""} {
      continue
    }
    set name [get_name $clock]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $name]} {
      dict set worst $name $slack
      dict set total $name 0.0
      dict set failing $name 0
    }
    if {$slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
      dict incr failing $name
    }
  }
  set out [open $file_name w]
  puts $out [format "%-10s %8s %9s %11s %9s" clock period wns_ns tns_ns failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $worst $name]} {
      puts $out [format "%-10s %8.3f %9.3f %11.3f %9d" $name [get_property $clock period] \
        [dict get $worst $name] [dict get $total $name] [dict get $failing $name]]
    }
  }
  close $out
}

# Late rising clock arrival at a pin in a scene, by default the first of the main mode (the slow
# corner). A pin property would give the latest over every mode, the shift clock's path included.
proc clock_arrival {pin {scene ""}} {
  if {$scene eq ""} {
    set scene [[lindex [sta::scenes] 0] name]
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
      return $late
    }
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# Late clock arrival at the slowest corner: the spread over the registers, and each macro's clock pin
# against the registers' mean.
proc report_clock_arrivals {file_name} {
  set out [open $file_name w]
  foreach clock [all_clocks] {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set arrival [clock_arrival $pin]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macros [get_full_name $pin] $arrival
      } else {
        lappend registers $arrival
      }
    }
    if {![llength $registers]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out [format "%s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" [get_name $clock] \
      [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
    foreach {name arrival} $macros {
      puts $out [format "  %-50s %.3f ns, %+.3f ns from the mean" $name $arrival [expr {$arrival - $mean}]]
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend gates [$inst getName]
    }
  }
  if {[llength $gates]} {
    puts $out "clock gates, arrival at the clock input:"
    foreach name [lsort $gates] {
      puts $out [format "  %-50s %.3f ns" $name [clock_arrival [get_pins $name/CLK]]]
    }
  }
  close $out
}

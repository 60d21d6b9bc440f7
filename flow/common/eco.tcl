set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(BASE_DB)
source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/$::env(LEVEL)/eco.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

proc route_in_detail {} {
  detailed_route \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer \
    -verbose 1
}

# BASE
read_spef $::env(BASE_SPEF)
report_clock_slacks $reports/eco_base_summary.rpt
report_worst_slack -min > $reports/eco_base_worst_hold.rpt
set base_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# BASE CELLS
# Each cell that the change list names must still have its master, so that a rebuilt base with other
# names stops the stage here.
set named [dict create]
foreach {key reference} $eco_cells {
  lassign $reference name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the base has no cell $name ($key)"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name ($key) is a [[$inst getMaster] getName], not a $master"
  }
  dict set named $key $inst
}

# SPARE GROUP
# The nearest group to the named cell whose cells still have every input on a tie.
proc spare_unused {block group} {
  foreach {role master} $::spare_roles {
    set inst [$block findInst ${group}_$role]
    if {$inst eq "NULL"} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" ||
          ![string match ${group}_low* [[$iterm getNet] getName]])} {
        return 0
      }
    }
  }
  return 1
}

set anchor [dict get $named $eco_group_near]
lassign [spare_center $anchor] anchor_x anchor_y
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] match group]} {
    lassign [spare_center $inst] x y
    dict lappend groups $group [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
  }
}
set group ""
foreach item [lsort -real -index 1 [lmap {name distances} $groups { list $name [lindex $distances 0] }]] {
  if {[spare_unused $block [lindex $item 0]]} {
    set group [lindex $item 0]
    break
  }
}
if {$group eq ""} {
  error "no unused spare group"
}
utl::info FLW 60 "Group $group, [format %.1f [expr {[lindex [dict get $groups $group] 0] / $dbu}]] um from [$anchor getName]."

# LEAF NETS
# A new flop's clock joins a leaf of the clock tree beside the named register's own leaf: of the leaves
# that buffers of the leaf driver's kind drive from the same parent net, the one with the fewest loads,
# counting those that the change has already added, while it stays within the fan-out limit. Its reset
# joins the nearest net of the register's reset tree, the buffers of that kind up to the tree's root and
# down again, that has room for one more load.
set added_loads [dict create]
proc net_loads {net} {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {[dict exists $::added_loads [$net getName]]} {
    incr loads [dict get $::added_loads [$net getName]]
  }
  return $loads
}

proc buffer_input {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return NULL
}

proc tree_leaf {iterm scope} {
  set leaf [$iterm getNet]
  set driver [[$leaf getFirstOutput] getInst]
  regsub {_[0-9]+$} [[$driver getMaster] getName] {} kind
  set is_buffer [list apply {{kind inst} { string match ${kind}_* [[$inst getMaster] getName] }} $kind]

  # Candidate nets
  if {$scope eq "siblings"} {
    set parents [list [buffer_input $driver]]
  } else {
    set root $driver
    while 1 {
      set above [[buffer_input $root] getFirstOutput]
      if {$above eq "NULL" || ![{*}$is_buffer [$above getInst]]} {
        break
      }
      set root [$above getInst]
    }
    set parents [list [buffer_output $root]]
    for {set index 0} {$index < [llength $parents]} {incr index} {
      foreach sink [[lindex $parents $index] getITerms] {
        if {[$sink isInputSignal] && [{*}$is_buffer [$sink getInst]]} {
          lappend parents [buffer_output [$sink getInst]]
        }
      }
    }
  }
  set candidates {}
  foreach parent $parents {
    if {$scope ne "siblings"} {
      lappend candidates $parent
      continue
    }
    foreach sink [$parent getITerms] {
      if {[$sink isInputSignal] && [{*}$is_buffer [$sink getInst]]} {
        lappend candidates [buffer_output [$sink getInst]]
      }
    }
  }

  # Fewest loads among siblings, nearest driver in the tree
  set best ""
  foreach net $candidates {
    set loads [net_loads $net]
    if {$loads >= $::max_fanout} {
      continue
    }
    lassign [spare_center [[$net getFirstOutput] getInst]] x y
    set distance [expr {hypot($x - $::anchor_x, $y - $::anchor_y)}]
    set rank [expr {$scope eq "siblings" ? $loads : $distance}]
    if {$best eq "" || $rank < [lindex $best 0]} {
      set best [list $rank $net]
    }
  }
  if {$best eq ""} {
    error "no net of the tree at [$leaf getName] takes one more load"
  }
  dict incr ::added_loads [[lindex $best 1] getName]
  return [lindex $best 1]
}
set max_fanout 8

# REFERENCES
# Every net is found before anything is changed, since a rewire moves a pin off the net that another
# connection names. The group's cells and ties are released from dont_touch first.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
proc reference_net {reference} {
  global block group named
  lassign $reference kind key pin
  switch $kind {
    net {
      set iterm [[dict get $named $key] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on [[dict get $named $key] getName]/$pin"
      }
      return [$iterm getNet]
    }
    clock {
      return [tree_leaf [[dict get $named $key] findITerm CLK] siblings]
    }
    reset {
      return [tree_leaf [[dict get $named $key] findITerm RESET_B] tree]
    }
    spare {
      set iterm [[$block findInst ${group}_$key] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        set name ${group}_${key}_$pin
        foreach {role output net_name} $::eco_net_names {
          if {$role eq $key && $output eq $pin} {
            set name $net_name
          }
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        $iterm connect $net
      }
      return [$iterm getNet]
    }
  }
  error "unknown reference $reference"
}
set resolved {}
foreach {role pin reference} $eco_connections {
  lappend resolved [$block findInst ${group}_$role] $pin [reference_net $reference]
}
foreach {key pin reference} $eco_rewires {
  lappend resolved [dict get $named $key] $pin [reference_net $reference]
}

# EDITS
set touched [dict create]
foreach {inst pin net} $resolved {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  utl::info FLW 61 "[$inst getName]/$pin joins [$net getName]."
}

# Nets that lost every load go; the others lose their wires and are routed again.
set rerouted 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] < 2} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    continue
  }
  if {[llength [$net getITerms]] - 1 > $max_fanout} {
    error "$name drives [expr {[llength [$net getITerms]] - 1}] pins after the change"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 62 "$rerouted nets to route again."
global_route -end_incremental
route_in_detail

# CELLS KEPT
# A metal-only change: every cell keeps its master, place and orientation, and none is added.
set moved 0
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    error "[$inst getName] was added"
  }
  lassign [dict get $base_cells [$inst getName]] master x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr changed
  }
}
if {$moved || $changed || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "$moved cells moved, $changed resized, [llength [$block getInsts]] cells against [dict size $base_cells]"
}

# FINAL DATABASE
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# CHECKS
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 1
check_antennas -report_file $reports/6_final_antennas.rpt

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
set out [open $reports/eco_changes.rpt w]
puts $out "group $group, nets rerouted $rerouted, cells added 0, moved $moved, resized $changed"
foreach {inst pin net} $resolved {
  puts $out [format "%-28s %-8s %s" [$inst getName] $pin [$net getName]]
}
close $out
report_design_area > $reports/6_final_area.rpt
report_clock_slacks $reports/6_final_summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/6_final_hold.rpt
report_worst_slack -min > $reports/6_final_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_clock_skew > $reports/6_final_skew.rpt
report_clock_arrivals $reports/6_final_clock_arrivals.rpt
foreach {inst pin net} $resolved {
  if {[string match *flop* [$inst getName]] && $pin eq "D"} {
    report_checks -through [get_pins [$inst getName]/$pin] -path_delay min_max -format full_clock_expanded >> $reports/eco_paths.rpt
  }
}

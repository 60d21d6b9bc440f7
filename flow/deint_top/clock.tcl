set block [ord::get_db_block]
source flow/deint_top/clock_plan.tcl
set plan [clock_plan]
set ::clock_placed {}
set buffer_master [[ord::get_db] findMaster $trunk_buffer]

# Buffers at the given points in um, in a chain from the net; returns the net of the last one. They are
# fixed and kept from repair.
proc clock_chain {net points prefix {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::buffer_master
  } else {
    set master [[ord::get_db] findMaster $master]
  }
  set index 0
  foreach point $points {
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    clock_place $buffer {*}$point FIRM
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set_dont_touch [get_cells $name]
    incr index
  }
  return $net
}

# CORE CLOCK SINKS
# Every sink comes off the scan clock mux; the five gates go to the junctions of the H, local gates of the
# ungated logic to their own roots and the rest to the root of the ungated tree.
set mux [$block findInst u_clock_mux_core.u_cell]
set root_net [[$mux findITerm X] getNet]
set gates {}
set local_gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^u_(gate_\w+)\.u_cell$} [$inst getName] -> gate]} {
    dict set gates $gate $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend local_gates $iterm
  } else {
    lappend ungated $iterm
  }
  $iterm disconnect
}
if {[dict size $gates] != 5} {
  error "clock plan: expected five regional gates on the core clock, found [dict keys $gates]"
}

# TRUNK
set tap_net [clock_chain $root_net [clock_path_points [dict get $plan trunk] $trunk_spacing] clock_trunk]

# H
# The arms have the same length, so the same count of buffers at the same spacing.
foreach arm {west east top} {
  set junction($arm) [clock_chain $tap_net [clock_path_points [dict get $plan arm_$arm] $trunk_spacing] clock_arm_$arm]
}
[dict get $gates gate_part0] connect $junction(west)
[dict get $gates gate_part2] connect $junction(west)
[dict get $gates gate_part1] connect $junction(east)
[dict get $gates gate_part3] connect $junction(east)
[dict get $gates gate_top] connect $junction(top)

# The ungated tree starts from a buffer as far from the top arm's junction as the gates are from theirs.
set ungated_net [clock_chain $junction(top) [list [dict get $plan ungated_root]] clock_ungated]
foreach iterm $ungated {
  $iterm connect $ungated_net
}

# A local gate's tree would start a whole tree late if the gate hung on a leaf of the ungated tree. A chain
# of buffers from the top arm's junction carries the clock to the gate instead, so that its tree starts
# with the ungated one.
set dbu [$block getDbUnitsPerMicron]
set local_gated_nets {}
foreach iterm $local_gates {
  set gate [$iterm getInst]
  lassign [$gate getLocation] x y
  set gate_point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set start [lindex [dict get $plan arm_top] end]
  set path [list $start [list [lindex $gate_point 0] [lindex $start 1]] $gate_point]
  set points [clock_path_points $path $trunk_spacing]
  if {![llength $points]} {
    set points [list $gate_point]
  }
  $iterm connect [clock_chain $junction(top) $points clock_local_[regsub -all {\W+} [$gate getName] _]]
  lappend local_gated_nets [[$gate findITerm GCLK] getNet]
}

# OTHER GATED CLOCKS
# Where a scan clock mux also feeds clock gates, a chain of buffers carries the clock from the mux to the
# gate with the most registers, and the mux's other sinks move behind a buffer beside that gate, so that
# the gated and ungated trees start together. Smaller gates of that clock hang on the chain's end beside
# the large one, and are balanced to its tree below.
set mux_roots {}
set mux_local_gates {}
foreach inst [$block getInsts] {
  if {![string match u_clock_mux_* [$inst getName]] || $inst eq $mux} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set gate ""
  set most -1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      set count [llength [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]]
      if {$count > $most} {
        set gate [$iterm getInst]
        set most $count
      }
    }
  }
  if {$gate eq ""} {
    continue
  }
  set others [lmap iterm [$net getITerms] {
    expr {![$iterm isOutputSignal] && [$iterm getInst] ne $gate ? $iterm : [continue]}
  }]
  foreach iterm $others {
    $iterm disconnect
  }
  set prefix clock_[regsub {^u_clock_mux_(\w+)\.u_cell$} [$inst getName] {\1}]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] mux_x mux_y
  lassign [$gate getLocation] x y
  set gate_point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set path [list [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    [list [lindex $gate_point 0] [expr {double($mux_y) / $dbu}]] $gate_point]
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  set root [clock_chain $net [clock_path_points $path $trunk_spacing] ${prefix}_trunk $mux_chain_buffer]
  $gate_clock connect $root
  set ungated_root [clock_chain $root [list $gate_point] ${prefix}_ungated]
  foreach iterm $others {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      $iterm connect $root
      lappend mux_local_gates [list [$gate getName] $iterm]
    } else {
      $iterm connect $ungated_root
    }
  }
  lappend mux_roots [$ungated_root getName]
}

# SRAM CLOCK PINS
# The ping-pong buffers stay off the tree while it is built and then get a leaf of their own beside the
# nearest leaf of a register of their clock. That register must hang below the same clock gate as the
# SRAM did in the netlist, or the SRAM would move to another gated branch.
proc gated_clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm GCLK] ne "NULL" || [string match u_clock_mux_* [$driver getName]]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

set sram_clock_pins {}
set sram_roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^([AB])_CLK$} $name] && [$iterm getNet] ne "NULL"} {
      dict set sram_roots [$iterm getId] [gated_clock_root [$iterm getNet]]
      $iterm disconnect
      lappend sram_clock_pins $iterm
    }
  }
}

# Registers below a clock net that no further clock gate separates from it.
proc same_gate_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      set output [$inst findITerm X]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        lappend sinks $iterm
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $sinks
}

# TREES
# Trees are built below the gates and muxes only; the trunk and the H stay as placed.
set tree_nets [list [$ungated_net getName] {*}$mux_roots]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm GCLK] ne "NULL" && ![string match u_gate_part* $name]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match u_clock_mux_* $name] && $inst ne $mux && [llength [[[$inst findITerm X] getNet] getITerms]] > 3} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_size 7 \
  -max_skew $clock_max_skew

# SRAMS ON THE LEAVES
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found clock_x clock_y
  set registers {}
  foreach iterm [same_gate_sinks [dict get $sram_roots [$pin getId]]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers [$iterm getInst]
    }
  }
  # The SRAM gets a leaf buffer of its own, a copy of the leaf buffer of the nearest register of its clock,
  # on the same parent net and beside the SRAM's clock pin.
  set ranked {}
  foreach flop $registers {
    lassign [$flop getLocation] x y
    lappend ranked [list [expr {abs($x - $clock_x) + abs($y - $clock_y)}] $flop]
  }
  set placed 0
  foreach item [lsort -integer -index 0 $ranked] {
    set leaf [[[lindex $item 1] findITerm CLK] getNet]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    set name clock_leaf_[regsub -all {\W} [$sram getName] _]_[[$pin getMTerm] getName]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    lassign [$pin getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    set placed 1
    break
  }
  if {!$placed} {
    error "[$sram getName]/[[$pin getMTerm] getName] has no register whose clock leaf has room beside it"
  }
}

# LATENCY BALANCE
# The top datapath's gated tree is the largest and the latest. The ungated tree and the partitions are
# brought to its mean arrival by buffers at their roots: ahead of the ungated root, and between each
# partition gate and its partition's clock pin, the same count for all four, so that the gates still
# see the trunk together. A partition's registers count at its pin's arrival plus the tree inside it.
# The eq_clk ungated tree is brought to the eq_clk gated tree alike.
set_propagated_clock [all_clocks]
set gated_top_net [[[$block findInst u_gate_top.u_cell] findITerm GCLK] getNet]
clock_balance $gated_top_net [list $ungated_net] [list [[$block findInst clock_ungated_0] findITerm A]] 0.0 \
  clock_delay_ungated "" $root_delay_cell
foreach net $local_gated_nets iterm $local_gates {
  clock_balance $gated_top_net [list $net] [list $iterm] 0.0 clock_delay_local "" $root_delay_cell
}
set partition_nets {}
set partition_pins {}
foreach index {0 1 2 3} {
  lappend partition_nets [[[$block findInst u_gate_part$index.u_cell] findITerm GCLK] getNet]
  lappend partition_pins [[$block findInst u_part$index] findITerm core_clk]
}
clock_balance $gated_top_net $partition_nets $partition_pins $partition_clock_latency clock_delay_partition
if {[$block findInst clock_eq_ungated_0] ne "NULL"} {
  set eq_gated_net [[[$block findInst u_eq_path.u_gate_eq.u_cell] findITerm GCLK] getNet]
  set eq_ungated [$block findInst clock_eq_ungated_0]
  clock_balance $eq_gated_net [list [[$eq_ungated findITerm X] getNet]] [list [$eq_ungated findITerm A]] 0.0 \
    clock_delay_eq "" $root_delay_cell
}
foreach item $mux_local_gates {
  lassign $item large_gate iterm
  set large_net [[[$block findInst $large_gate] findITerm GCLK] getNet]
  clock_balance $large_net [list [[[$iterm getInst] findITerm GCLK] getNet]] [list $iterm] 0.0 clock_delay_local \
    "" $root_delay_cell
}
detailed_placement

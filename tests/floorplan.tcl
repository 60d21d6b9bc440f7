set ::env(INPUT_DB) $::env(CHECK_DB)
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/$::env(LEVEL)/eco.tcl

set level $::env(LEVEL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name is not in the technology"
    return 0
  }
  return [$layer getRoutingLevel]
}

proc boxes_overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TARGETS
# The specification's floorplan and scan targets for each level. Lengths in um, spare shares in percent
# of the standard cells.
set targets {
  deint_part {
    utilization 0.52 utilization_tolerance 0.02
    bank_count 4 bank_orientation MX
    signal_edges {* north}
    chain_count 2
    max_signal_layer Metal5 max_supply_layer TopMetal1
    spare_groups {34 42} spare_share {2.9 3.6}
  }
  deint_top {
    die_aspect 2.0
    partition_count 4 partition_channel 40.0
    pingpong_count 2 pingpong_min_gap 60.0
    signal_edges {
      {core_clk scan_clk core_rst_n} south-west
      {eq_clk eq_rst_n carrier_*} west
      {layer_a_* layer_b_* tmcc_*} east
      {ctl_* reg_clk reg_rst_n} north
      {scan_mode scan_en scan_in* scan_out*} south
    }
    chain_count 4
    max_signal_layer TopMetal1 max_supply_layer TopMetal2
    spare_groups {68 82} spare_share {4.4 5.4}
  }
}
set max_chain_flops 1500
set synchronizer_first_stage {*first_stage}

# A scan enable net that drives more than this is taken as unbuffered.
set max_scan_enable_fanout 64

if {![dict exists $targets $level]} {
  error "no floorplan targets for level $level"
}
set target [dict get $targets $level]

# DATABASE EDIT
# A negative case names a script that breaks the database in memory before the checks.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# FLOW SETTINGS
if {[dict exists $target utilization]} {
  set planned [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  if {abs($core_utilization - $planned) > $tolerance + 1e-9} {
    fail [format "settings: core_utilization %.2f is not %.2f +- %.2f" $core_utilization $planned $tolerance]
  }
}
if {[layer_level $max_routing_layer] != [layer_level [dict get $target max_signal_layer]]} {
  fail "settings: max_routing_layer is $max_routing_layer, not [dict get $target max_signal_layer]"
}
if {[layer_level $min_routing_layer] < 1 || [layer_level $min_routing_layer] > [layer_level $max_routing_layer]} {
  fail "settings: min_routing_layer $min_routing_layer is not below $max_routing_layer"
}
if {[llength $scan_chains] != [dict get $target chain_count]} {
  fail "settings: [llength $scan_chains] scan chains planned, not [dict get $target chain_count]"
}
if {"$synchronizer_first_stage" ni $scan_avoid_last && "*first_stage*" ni $scan_avoid_last} {
  fail "settings: scan_avoid_last ($scan_avoid_last) does not keep chains off synchronizer first stages"
}

# UTILIZATION
# Standard cells and macros over the core, as placed.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
if {[dict exists $target utilization]} {
  if {abs($utilization - $planned) > $tolerance + 1e-9} {
    fail [format "utilization %.1f%% is not %.0f%% +- %.0f points" [expr {100 * $utilization}] \
      [expr {100 * $planned}] [expr {100 * $tolerance}]]
  }
}

# BANKS
if {$level eq "deint_part"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != [dict get $target bank_count]} {
    fail "[llength $banks] banks of $bank_master, not [dict get $target bank_count]"
  }

  set keep_out_x [ord::microns_to_dbu [expr {$bank_gap / 2}]]
  set keep_out_y [ord::microns_to_dbu $bank_halo_pin_side]
  if {$keep_out_x <= 0 || $keep_out_y <= 0} {
    fail "settings: the bank keep-out ($bank_gap / 2 by $bank_halo_pin_side um) is empty"
  }
  set keep_outs {}
  foreach bank $banks {
    set name [$bank getName]
    set box [$bank getBBox]
    if {[$bank getOrient] ne [dict get $target bank_orientation]} {
      fail "bank $name is [$bank getOrient], not [dict get $target bank_orientation]"
    }
    if {[$box yMin] != [$core yMin]} {
      fail [format "bank %s stands at y %.2f, not on the core's south edge at %.2f" $name \
        [microns [$box yMin]] [microns [$core yMin]]]
    }

    # Pin edge: the signal pins of the bank lie in its north half.
    set pin_y {}
    foreach iterm [$bank getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_y $y
      }
    }
    if {![llength $pin_y]} {
      fail "bank $name has no signal pin shapes"
    } elseif {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] <= ([$box yMin] + [$box yMax]) / 2} {
      fail "bank $name has its pin edge facing south"
    }
    lappend keep_outs [list $name [list [expr {[$box xMin] - $keep_out_x}] [expr {[$box yMin] - $keep_out_y}] \
      [expr {[$box xMax] + $keep_out_x}] [expr {[$box yMax] + $keep_out_y}]]]
  }

  # Keep-outs: no row and no standard cell within them. Ten of each are named.
  set rows_in 0
  foreach row [$block getRows] {
    foreach item $keep_outs {
      lassign $item name keep_out
      if {[boxes_overlap [box_of $row] $keep_out] && [incr rows_in] <= 10} {
        fail "row [$row getName] enters the keep-out of bank $name"
      }
    }
  }
  set cells_in 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach item $keep_outs {
      lassign $item name keep_out
      if {[boxes_overlap [box_of $inst] $keep_out] && [incr cells_in] <= 10} {
        fail "cell [$inst getName] lies in the keep-out of bank $name"
      }
    }
  }
  foreach {count what} [list $rows_in rows $cells_in cells] {
    if {$count > 10} {
      fail "[expr {$count - 10}] more $what enter bank keep-outs"
    }
  }
}

# PARTITIONS AND PING-PONG BUFFERS
if {$level eq "deint_top"} {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  if {abs($width / $height - [dict get $target die_aspect]) > 0.001} {
    fail [format "die %.2f x %.2f um is not %.0f:1" $width $height [dict get $target die_aspect]]
  }

  set partitions {}
  set pingpongs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
      lappend partitions $inst
    } elseif {$master eq $pingpong_macro} {
      lappend pingpongs $inst
    }
  }
  if {[llength $partitions] != [dict get $target partition_count]} {
    fail "[llength $partitions] partitions, not [dict get $target partition_count]"
  }
  if {[llength $pingpongs] != [dict get $target pingpong_count]} {
    fail "[llength $pingpongs] ping-pong buffers, not [dict get $target pingpong_count]"
  }

  # Partitions: 40 um from the die edges and from each other, the north pair mirrored.
  set channel [dict get $target partition_channel]
  set middle_y [expr {$height / 2}]
  set south {}
  set north {}
  foreach inst $partitions {
    lassign [box_of $inst] x0 y0 x1 y1
    set name [$inst getName]
    if {[microns $y1] <= $middle_y} {
      lappend south [list [microns $x0] [microns $y0] [microns $x1] [microns $y1] $inst]
      set orientation R0
    } else {
      lappend north [list [microns $x0] [microns $y0] [microns $x1] [microns $y1] $inst]
      set orientation MX
    }
    if {[$inst getOrient] ne $orientation} {
      fail "partition $name is [$inst getOrient], not $orientation"
    }
  }
  foreach {row_name row edge_y edge_index} [list south $south 0.0 1 north $north $height 3] {
    if {[llength $row] != 2} {
      fail "[llength $row] partitions in the $row_name row, not 2"
      continue
    }
    lassign [lsort -real -index 0 $row] west east
    set gaps [list \
      "west edge" [lindex $west 0] \
      "east edge" [expr {$width - [lindex $east 2]}] \
      "$row_name edge" [expr {abs($edge_y - [lindex $west $edge_index])}] \
      "$row_name edge" [expr {abs($edge_y - [lindex $east $edge_index])}] \
      "partition gap" [expr {[lindex $east 0] - [lindex $west 2]}]]
    foreach {what gap} $gaps {
      if {abs($gap - $channel) > 0.01} {
        fail [format "%s row: %s channel is %.2f um, not %.1f" $row_name $what $gap $channel]
      }
    }
  }

  # Ping-pong buffers: side by side in the strip, about the die's vertical centre line.
  if {[llength $south] && [llength $north] && [llength $pingpongs] == 2} {
    set strip_bottom [tcl::mathfunc::max {*}[lmap item $south { lindex $item 3 }]]
    set strip_top [tcl::mathfunc::min {*}[lmap item $north { lindex $item 1 }]]
    set boxes [lsort -real -index 0 [lmap inst $pingpongs { lmap value [box_of $inst] { microns $value } }]]
    lassign $boxes west east
    foreach box $boxes {
      if {[lindex $box 1] < $strip_bottom || [lindex $box 3] > $strip_top} {
        fail "a ping-pong buffer leaves the strip ($strip_bottom to $strip_top um)"
      }
    }
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    if {$gap < [dict get $target pingpong_min_gap]} {
      fail [format "ping-pong gap %.2f um is below %.0f um" $gap [dict get $target pingpong_min_gap]]
    }
    set pair_middle [expr {([lindex $west 0] + [lindex $east 2]) / 2}]
    if {abs($pair_middle - $width / 2) > 1.0} {
      fail [format "ping-pong pair is centred at x %.2f um, not the strip middle %.2f um" $pair_middle [expr {$width / 2}]]
    }
  }
}

# PINS
# Every signal pin lies on the die edge that its interface names, at or below the top signal layer.
set max_signal_level [layer_level [dict get $target max_signal_layer]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {patterns edge} [dict get $target signal_edges] {
    if {[name_matches $name $patterns]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      # The south-west corner is the south edge within the west channel.
      if {"south" in $edges && [dict exists $target partition_channel] &&
          [microns [$box xMax]] <= [dict get $target partition_channel]} {
        lappend edges south-west
      }
      if {$wanted ni $edges} {
        fail "pin $name is on the [expr {[llength $edges] ? [join $edges /] : {inside}}] edge, not $wanted"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_signal_level} {
        fail "pin $name is on [[$box getTechLayer] getName], above [dict get $target max_signal_layer]"
      }
    }
  }
}

# ROUTING LAYERS
set max_supply_level [layer_level [dict get $target max_supply_layer]]
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] [[$wire getTechLayer] getRoutingLevel]
      }
    }
  }
}
if {![dict size $supply_layers]} {
  fail "the database has no power grid"
}
dict for {name layer_index} $supply_layers {
  if {$layer_index > $max_supply_level} {
    fail "the power grid uses $name, above [dict get $target max_supply_layer]"
  }
}
if {![dict exists $supply_layers [dict get $target max_supply_layer]]} {
  fail "the power grid has no straps on [dict get $target max_supply_layer]"
}

# SCAN CHAINS
# Each chain is followed from its input port through scan data pins and buffers to its output port.
# A buffer or an inverter: one signal input and one output.
proc repeater_kind {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$inputs != 1 || $outputs != 1} {
    return ""
  }
  if {[string match *inv* [$master getName]]} {
    return inverter
  }
  if {[string match *buf* [$master getName]] || [string match *dlygate* [$master getName]]} {
    return buffer
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan data pins and output ports that a net reaches through buffers. The nets passed are kept in
# chain_nets for the spare check.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} {
      continue
    }
    dict set ::chain_nets [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[repeater_kind $inst] ne ""} {
        lappend pending [output_net $inst]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set clock_of [scan_register_clocks]
set chained {}
set chain_nets {}
foreach chain $scan_chains {
  lassign $chain planned_clock in_port out_port
  set port [$block findBTerm $in_port]
  if {$port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    fail "scan chain $in_port -> $out_port: port missing"
    continue
  }
  set flops {}
  set clocks {}
  set net [$port getNet]
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 1} {
      set flop [lindex $next 0 1]
      if {[dict exists $chained [$flop getName]]} {
        fail "scan chain $in_port: flop [$flop getName] is reached twice"
        break
      }
      dict set chained [$flop getName] $in_port
      lappend flops $flop
      set name [$flop getName]
      dict set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}] 1
      set net [[$flop findITerm Q] getNet]
    } elseif {![llength $next] && [lsearch -exact -index 1 $ports $out_port] >= 0} {
      set ended 1
    } else {
      fail "scan chain $in_port: [llength $next] scan inputs and no $out_port follow [llength $flops] flops"
      break
    }
  }
  if {!$ended} {
    continue
  }
  set count [llength $flops]
  if {$count == 0 || $count >= $max_chain_flops} {
    fail "scan chain $in_port -> $out_port has $count flops, not 1 to [expr {$max_chain_flops - 1}]"
  }
  if {[dict keys $clocks] ne [list $planned_clock]} {
    fail "scan chain $in_port -> $out_port spans clocks {[dict keys $clocks]}, not $planned_clock alone"
  }
  if {$count && [string match $synchronizer_first_stage [[lindex $flops end] getName]]} {
    fail "scan chain $in_port -> $out_port ends on a synchronizer's first stage [[lindex $flops end] getName]"
  }
  utl::info FLW 51 "Scan chain $in_port -> $out_port: $count flops on [join [dict keys $clocks]]."
}

# Every scan flop of this level is on a chain.
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops are on no chain"
}

# SCAN ENABLE
# Every scan enable pin is reached through a tree of buffers, none of whose nets has a large fan-out.
set enable_port [$block findBTerm $scan_enable_port]
set enable_pins 0
set enable_nets {}
set widest 0
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fail "scan enable port $scan_enable_port is missing or open"
} else {
  set pending [list [$enable_port getNet] 0]
  set tree_nets 0
  set inverted_pins 0
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL"} {
      continue
    }
    incr tree_nets
    dict set enable_nets [$net getName] 1
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enable_pins
        incr inverted_pins $inverted
      } elseif {$kind ne ""} {
        lappend pending [output_net $inst] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set scan_flops [llength [lmap inst [$block getInsts] { expr {[$inst findITerm SCE] ne "NULL" ? 1 : [continue]} }]]
  if {$enable_pins != $scan_flops} {
    fail "scan enable reaches $enable_pins of $scan_flops scan flops through buffers"
  }
  if {$inverted_pins} {
    fail "scan enable reaches $inverted_pins scan flops inverted"
  }
  if {$widest > $max_scan_enable_fanout} {
    fail "scan enable tree has a net with fan-out $widest, above $max_scan_enable_fanout"
  }
  if {$scan_flops > $max_scan_enable_fanout && $tree_nets < 2} {
    fail "scan enable drives its $scan_flops flops without a buffer tree"
  }
  utl::info FLW 52 "Scan enable: $enable_pins pins over $tree_nets nets, widest fan-out $widest."
}

# SPARE CELLS
# Each group has the cells of spare_roles and as many tie cells as its inputs need at spare_tie_fanout
# pins a tie.
set roles [dict create {*}$spare_roles]
set spare_inputs 0
dict for {role master_name} $roles {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr spare_inputs
    }
  }
}
set tie_count [expr {($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  dict set roles tie$index $spare_tie_master
}

set groups {}
set spare_count 0
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![regexp {fill|decap} [$master getName]]} {
    incr standard_cells
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_count
  if {![regexp {^(spare_[0-9]+)_(.+)$} $name match group role] || ![dict exists $roles $role]} {
    fail "cell $name is named as a spare but has no role in a group"
    continue
  }
  dict set groups $group $role $inst
  if {[$master getName] ne [dict get $roles $role]} {
    fail "spare cell $name is [$master getName], not [dict get $roles $role]"
  }
}
dict for {group members} $groups {
  foreach role [dict keys $roles] {
    if {![dict exists $members $role]} {
      fail "spare group $group lacks its $role"
    }
  }
}

# Count and share
lassign [dict get $target spare_groups] low high
if {[dict size $groups] < $low || [dict size $groups] > $high} {
  fail "[dict size $groups] spare groups, not $low to $high"
}
set share [expr {100.0 * $spare_count / max($standard_cells, 1)}]
lassign [dict get $target spare_share] low high
if {$share < $low || $share > $high} {
  fail [format "spare cells are %.2f%% of the standard cells, not %.1f%% to %.1f%%" $share $low $high]
}
utl::info FLW 57 [format "Spare cells: %d groups, %d cells, %.2f%% of %d standard cells." [dict size $groups] \
  $spare_count $share $standard_cells]

# Reach
# Group centres go in square buckets as wide as the reach, so a centre within reach of a cell lies in
# the cell's bucket or one of its eight neighbours. Only a cell beyond reach is measured against all.
proc nearest_group {x y centres} {
  set nearest {}
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $group]
    }
  }
  return $nearest
}

set reach [expr {$spare_reach * $dbu}]
set centres {}
set buckets {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict values $members] {
    lassign [spare_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list $group [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
  lappend centres $centre
  dict lappend buckets [expr {int(floor([lindex $centre 1] / $reach))}],[expr {int(floor([lindex $centre 2] / $reach))}] $centre
}
if {![llength $centres]} {
  fail "no spare groups to reach the logic"
} else {
  set farthest {-1 none none}
  set beyond 0
  foreach inst [$block getInsts] {
    if {![spare_is_logic $inst]} {
      continue
    }
    lassign [spare_center $inst] x y
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {[dict exists $buckets $key]} {
          lappend near {*}[dict get $buckets $key]
        }
      }
    }
    set nearest [nearest_group $x $y $near]
    if {$nearest eq {} || [lindex $nearest 0] > $reach} {
      set nearest [nearest_group $x $y $centres]
      if {[incr beyond] <= 10} {
        fail [format "logic cell %s is %.1f um from spare group %s, beyond the reach of %.1f um" [$inst getName] \
          [microns [lindex $nearest 0]] [lindex $nearest 1] $spare_reach]
      }
    }
    if {[lindex $nearest 0] > [lindex $farthest 0]} {
      set farthest [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
    }
  }
  if {$beyond > 10} {
    fail [format "%d more logic cells are beyond the reach of %.1f um" [expr {$beyond - 10}] $spare_reach]
  }
  utl::info FLW 58 [format "Spare reach: farthest logic cell %s is %.1f um from %s, reach %.1f um." \
    [lindex $farthest 1] [microns [lindex $farthest 0]] [lindex $farthest 2] $spare_reach]
}

# Pins
# Every input is on a tie net of its own group, every other output is open, and no pin is on a clock,
# a scan chain or the scan enable.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
if {![dict size $clock_nets]} {
  fail "no clock nets found to keep the spares off"
}
dict for {group members} $groups {
  set tie_nets {}
  dict for {role inst} $members {
    if {![regexp {^tie([0-9]+)$} $role match index]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getName] ne "${group}_low$index"} {
      fail "spare tie [$inst getName] does not drive ${group}_low$index"
      continue
    }
    dict set tie_nets [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        fail "tie net [$net getName] is also driven by [$load getName]"
      } elseif {![string match ${group}_* [$load getName]]} {
        fail "tie net [$net getName] reaches [$load getName]/[[$iterm getMTerm] getName] outside $group"
      } else {
        incr loads
      }
    }
    if {[llength [$net getBTerms]]} {
      fail "tie net [$net getName] reaches a port"
    }
    if {$loads > $spare_tie_fanout} {
      fail "tie net [$net getName] has $loads loads, above $spare_tie_fanout"
    }
  }

  dict for {role inst} $members {
    set name [$inst getName]
    if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm SCE] ne "NULL"} {
      fail "spare cell $name is a scan flop"
    }
    if {[dict exists $chained $name]} {
      fail "spare cell $name is on scan chain [dict get $chained $name]"
    }
    set tie [string match tie* $role]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin $name/[$mterm getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[dict exists $clock_nets $net_name]} {
        fail "spare pin $pin is on clock net $net_name"
      }
      if {[dict exists $chain_nets $net_name]} {
        fail "spare pin $pin is on scan chain net $net_name"
      }
      if {[dict exists $enable_nets $net_name]} {
        fail "spare pin $pin is on the scan enable net $net_name"
      }
      if {[$iterm isOutputSignal]} {
        if {!$tie && $net ne "NULL"} {
          fail "spare output $pin drives $net_name"
        }
      } elseif {$net eq "NULL"} {
        fail "spare input $pin is open"
      } elseif {![dict exists $tie_nets $net_name]} {
        fail "spare input $pin is on $net_name, not a tie net of $group"
      }
    }
  }
}

# VERDICT
utl::info FLW 53 [format "%s: utilization %.1f%%, %d pins, power grid on %s." $level [expr {100 * $utilization}] \
  [llength [$block getBTerms]] [join [dict keys $supply_layers]]]
set reports $::env(REPORT_DIR)
file mkdir $reports
set out [open $reports/floorplan_check.rpt w]
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out "[llength $failures] failures"
close $out
if {[llength $failures]} {
  foreach failure [lrange $failures 0 29] {
    utl::warn FLW 54 $failure
  }
  utl::error FLW 55 "$level failed [llength $failures] floorplan and scan checks"
}
utl::info FLW 56 "$level passed the floorplan and scan checks."

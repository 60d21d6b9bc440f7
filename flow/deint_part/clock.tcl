set block [ord::get_db_block]

# BANK CLOCK PINS
# The banks stay off the tree while it is built and then join the leaf net of their own output
# register nearest to the clock pin, so that a bank and the registers that take its read data are
# clocked together. Leaf clusters hold seven registers, which leaves room for the bank on the fan-out
# limit of eight.
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    lappend bank_clock_pins $pin
  }
}

# TREE
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size 7 \
  -max_skew $clock_max_skew

# BANKS ON THE LEAVES
foreach pin $bank_clock_pins {
  set bank [$pin getInst]
  lassign [$pin getAvgXY] found clock_x clock_y
  set nearest ""
  foreach pair [macro_output_registers $bank] {
    set flop [[lindex $pair 1] getInst]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "bank [$bank getName] has no output register to share a clock leaf with"
  }
  $pin connect [[$nearest findITerm CLK] getNet]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CHAIN LENGTHS OF HARDENED BLOCKS
# A chain that runs through a block instance counts the block's own chain, taken from the report that
# this script wrote for the block's database.
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  set report [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $report] "\n"] {
    if {[llength $line] == 3} {
      lassign $line in_port out_port length
      dict set block_chains $out_port [list [lindex [split $in_port /] end] $length]
    }
  }
  close $report
}

# The one driver of a net: an input port or an output pin.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return [list none [llength $drivers]]
  }
  return [list pin [lindex $drivers 0]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# TRACE
# Walk each chain back from its scan output to a scan input, through scan flops (Q to SCD), buffers,
# delay cells and hardened blocks. Anything else on the way is a fault of the stitching.
proc trace_chain {block out_port} {
  global block_chains
  set net [[$block findBTerm $out_port] getNet]
  set length 0
  set flops {}
  set inversions 0
  while 1 {
    if {$net eq "NULL"} {
      error "chain to $out_port is open after $length flops"
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list [$driver getName] $length $inversions $flops]
    }
    if {$kind eq "none"} {
      error "net [$net getName] in the chain to $out_port has $driver drivers"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      set key "[$master getName]/$pin"
      if {![dict exists $block_chains $key]} {
        error "no chain report gives the length of $key"
      }
      lassign [dict get $block_chains $key] block_in block_length
      incr length $block_length
      set net [[$inst findITerm $block_in] getNet]
    } elseif {[$master findMTerm SCD] ne "NULL" && $pin eq "Q"} {
      incr length
      lappend flops [$inst getName]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate\w+|inv)_\d+$} [$master getName] -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      error "chain to $out_port passes through [$inst getName] ([$master getName])"
    }
    if {$length > 100000} {
      error "chain to $out_port does not end"
    }
  }
}

set chains {}
set chained {}
set out_ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach out_port [lsort -dictionary [lsearch -all -inline $out_ports scan_out*]] {
  lassign [trace_chain $block $out_port] in_port length inversions flops
  if {![regexp {^scan_in(\[\d+\])?$} $in_port] || [string range $in_port 7 end] ne [string range $out_port 8 end]} {
    error "$out_port is fed from $in_port"
  }
  if {$inversions % 2} {
    error "chain $in_port -> $out_port inverts"
  }
  if {$length == 0} {
    error "chain $in_port -> $out_port holds no flop"
  }
  foreach flop $flops {
    if {[dict exists $chained $flop]} {
      error "flop $flop is on both [dict get $chained $flop] and $out_port"
    }
    dict set chained $flop $out_port
  }
  lappend chains [list $in_port $out_port $length]
  utl::info FLW 70 "Chain $in_port -> $out_port: $length flops."
}

# Every scan flop of this level must be on a chain.
set unchained {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  error "[llength $unchained] scan flops are on no chain, such as [lindex $unchained 0]"
}

set report [open $::env(CHAIN_REPORT) w]
foreach chain $chains {
  lassign $chain in_port out_port length
  puts $report "[$block getName]/$in_port [$block getName]/$out_port $length"
}
close $report

# BROKEN COPY
# For the negative run, the scan data input of one flop in the middle of a chain is left open.
if {[info exists ::env(CUT_CHAIN)] && $::env(CUT_CHAIN) ne ""} {
  set flops [lindex [trace_chain $block $::env(CUT_CHAIN)] 3]
  set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
  [$victim findITerm SCD] disconnect
  utl::info FLW 71 "Cut the scan input of [$victim getName] on $::env(CUT_CHAIN)."
}

write_verilog $::env(NETLIST_OUT)

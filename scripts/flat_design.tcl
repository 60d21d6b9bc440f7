proc require_file {name} {
  if {![file readable $name]} {
    error "missing input: $name"
  }
  return $name
}

# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef [require_file $lef]
}
foreach lib $::env(LIB_FILES) {
  read_liberty [require_file $lib]
}

# DESIGN
# The partition's netlist defines the module that the top instantiates, so no abstract of it is read.
read_verilog [require_file $::env(PART_NETLIST)]
read_verilog [require_file $::env(TOP_NETLIST)]
link_design -hier deint_top

set partitions $::env(PARTITIONS)
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} {
    error "no partition instance $partition in the top's netlist"
  }
}

# PARASITICS
read_spef [require_file $::env(TOP_SPEF)]
foreach partition $partitions {
  read_spef -path $partition [require_file $::env(PART_SPEF)]
}

# CONSTRAINTS
# The port budgets of the constraints count from the mean arrival of the built tree.
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc [require_file $::env(SDC_FILE)]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The constraints' loads on the port nets are timed only once the parasitics are read again.
read_spef [require_file $::env(TOP_SPEF)]

# A timed net without parasitics means that a view is missing or belongs to another layout. Unread
# outputs of the SRAMs, unused port bits and tie nets carry no timing and are left out.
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
  error "[llength $unannotated] timed drivers have no parasitics"
}

set views "$::env(TOP_VIEW)\n$::env(PART_VIEW)\nclocks $::env(CLOCKS)"

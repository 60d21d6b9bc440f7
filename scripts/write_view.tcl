# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# PARASITICS
# A routed database is extracted. Earlier ones are estimated from the global routes or from placement,
# and the view says so.
set stage [file rootname [file tail $::env(VIEW_DB)]]
file mkdir [file dirname $::env(VIEW_SPEF)]
switch -- $stage {
  5_2_route -
  6_final {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(VIEW_SPEF)
    set origin "extracted with the platform's nominal rules at every corner"
  }
  5_1_grt {
    estimate_parasitics -global_routing -spef_file $::env(VIEW_SPEF)
    set origin "estimated from global routes at every corner (an estimate)"
  }
  default {
    estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
    set origin "estimated from placement at every corner (an estimate)"
  }
}

# NETLIST
write_verilog $::env(VIEW_NETLIST)
set label [open [file rootname $::env(VIEW_NETLIST)].label w]
puts $label "flow $stage, parasitics $origin"
close $label

set design $::env(DESIGN)
source $::env(BLOCK_SETUP)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty sets the time unit.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# The technology LEF gives the wire estimate; without it the library's wire load model more than
# doubles a large IHP block.
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(SC_LEF) $::env(MACRO_LEFS)]

# DESIGN RULES
# Registers keep their source names and polarity, so that equivalence and the RTL check of sign-off
# can pair them. Registers that are constant or equal from reset on stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_slang -top $design {*}$::env(RTL_FILES)
link_design $design

# Library cells that the wrappers place (clock gates, clock muxes) stay as written, also where an
# enable is tied on.
set kit_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize
write_netlist $::env(NETLIST)

# REPORTS
set reports $::env(REPORT_DIR)
report_results > $reports/synth_results.rpt
report_design_area > $reports/synth_area.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 10 > $reports/synth_timing.rpt
report_wns > $reports/synth_wns.rpt

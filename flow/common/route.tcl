set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(RESULTS_DIR)/5_1_grt.odb
source flow/common/setup.tcl
set reports $::env(REPORT_DIR)

proc route_in_detail {} {
  detailed_route \
    -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer \
    -verbose 1
}

# DETAILED ROUTE
route_in_detail

# REPAIR ON EXTRACTED WIRES
# Extraction reads the routed wires faster than the estimates on global routes did, clocks and data
# alike, so the hold margin into the banks is checked again. A level may first even out its clocks in
# its other modes (clock_modes.tcl). Setup and hold are repaired on extracted parasitics, and the nets
# that the repair touched are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
report_clock_slacks $reports/5_2_route_before_repair_summary.rpt
report_worst_slack -min > $reports/5_2_route_before_repair_worst_hold.rpt
global_route -start_incremental
if {[file exists flow/$::env(LEVEL)/clock_modes.tcl]} {
  source flow/$::env(LEVEL)/clock_modes.tcl
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
route_in_detail

# ANTENNAS
# Nets that still break a ratio get diodes, and the touched nets are routed again once.
if {[check_antennas -report_file $reports/5_2_route_antennas.rpt]} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  route_in_detail
  check_antennas -report_file $reports/5_2_route_antennas.rpt
}

# DECAPS
# Decap cells take the row gaps that repair and the diodes left beside the logic, and every net is
# routed once more around their Metal1 plates: placed after the last route, they break the kit's M1.b.
# Row stretches far from logic stay empty for the fill stage (trim_fill.tcl).
if {[llength $decap_cells] > 0} {
  filler_placement $decap_cells
  source flow/common/trim_fill.tcl
  set removed [trim_row_fill [concat $decap_cells $filler_cells] $row_fill_keep $row_fill_min_run $row_fill_min_common]
  utl::info FLW 50 "Removed $removed decap and filler cells more than $row_fill_keep um from logic."
  global_connect
  check_placement -verbose
  route_in_detail
  check_antennas -report_file $reports/5_2_route_antennas.rpt
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
report_design_area > $reports/5_2_route_area.rpt
report_clock_slacks $reports/5_2_route_summary.rpt
report_worst_slack -min > $reports/5_2_route_worst_hold.rpt
report_clock_arrivals $reports/5_2_route_clock_arrivals.rpt

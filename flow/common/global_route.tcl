set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(RESULTS_DIR)/4_cts.odb
source flow/common/setup.tcl
set reports $::env(REPORT_DIR)

# GLOBAL ROUTE
# Capacity is cut most on the lower layers, where the cell pins crowd, which keeps detailed routing
# short.
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_clock_slacks $reports/5_1_grt_before_repair_summary.rpt

# REPAIR
# The cells that repair adds or moves are legalized and their nets routed again at the end.
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_after_repair.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_1_grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area > $reports/5_1_grt_area.rpt
report_clock_slacks $reports/5_1_grt_summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/5_1_grt_hold.rpt
report_worst_slack -min > $reports/5_1_grt_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_limits.rpt
report_clock_arrivals $reports/5_1_grt_clock_arrivals.rpt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def

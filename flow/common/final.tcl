set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(RESULTS_DIR)/5_2_route.odb
source flow/common/setup.tcl
set reports $::env(REPORT_DIR)

# FILLERS
# Plain fillers in the gaps that the decap cells left beside the logic; the stretches that the route
# stage emptied are emptied again (trim_fill.tcl).
filler_placement $filler_cells
source flow/common/trim_fill.tcl
set removed [trim_row_fill [concat $decap_cells $filler_cells] $row_fill_keep $row_fill_min_run $row_fill_min_common]
utl::info FLW 51 "Removed $removed filler cells more than $row_fill_keep um from logic."
global_connect
check_placement -verbose

# FINAL DATABASE
# Written ahead of extraction, which would drop the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# CHECKS
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 1
check_antennas -report_file $reports/6_final_antennas.rpt

# REPORTS
# Timing on extracted parasitics, at the slow and the fast corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_design_area > $reports/6_final_area.rpt
report_clock_slacks $reports/6_final_summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/6_final_hold.rpt
report_worst_slack -min > $reports/6_final_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_clock_skew > $reports/6_final_skew.rpt
report_clock_arrivals $reports/6_final_clock_arrivals.rpt

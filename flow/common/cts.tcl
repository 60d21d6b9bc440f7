set ::env(INPUT_DB) $::env(RESULTS_DIR)/3_place.odb
source flow/common/setup.tcl
set reports $::env(REPORT_DIR)

# CLOCK TREE
source flow/$::env(LEVEL)/clock.tcl
set_propagated_clock [all_clocks]

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival of the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/4_cts_area.rpt
report_clock_slacks $reports/4_cts_summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/4_cts_hold.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_arrivals $reports/4_cts_clock_arrivals.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

source flow/common/setup.tcl
source flow/common/scan.tcl

# FLOORPLAN
# The block's script sizes the core, places the macros, cuts the rows and places the pins.
source flow/$::env(LEVEL)/floorplan.tcl
set_block_routing_layers

# SCAN FLOPS
scan_replace_flops $scan_enable_port
read_constraints

# POWER GRID
source flow/$::env(LEVEL)/pdn.tcl

# REPORTS
set reports $::env(REPORT_DIR)
report_design_area > $reports/2_floorplan_area.rpt
report_clock_slacks $reports/2_floorplan_summary.rpt

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def

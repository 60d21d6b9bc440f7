set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(RESULTS_DIR)/6_final.odb
source flow/common/setup.tcl
set corner $::env(CORNER)

# PARASITICS
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING MODEL
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $::env(RESULTS_DIR)/$::env(LEVEL)_$corner.lib
report_clock_arrivals $::env(REPORT_DIR)/timing_model_${corner}_clock_arrivals.rpt

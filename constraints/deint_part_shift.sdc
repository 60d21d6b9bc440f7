# CLOCKS
# The scan clock reaches the partition on the core_clk pin through the top's clock mux.
set period 40.0
create_clock -name scan_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: the scan enable is held high, so the flops load their scan data inputs and the banks are
# disabled.
set_case_analysis 1 [get_ports scan_en]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The same split as in functional mode: 60% of the period outside, for the top's chain wiring
# between the scan ports and this partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set outside_max [expr {0.6 * $period}]

# scan
set_input_delay {*}$outside -max $outside_max [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# reset
set_input_delay {*}$outside -max $outside_max [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# functional ports
# They still reach and leave registers in shift mode, through the functional data inputs that the
# scan enable deselects.
set functional_inputs [get_ports {cell_valid cell_data[*] cell_layer cell_slot[*] cell_carrier[*] cfg_* soft_a_ready soft_b_ready}]
set_input_delay {*}$outside -max $outside_max $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {cell_ready soft_a_valid soft_a_data[*] soft_b_valid soft_b_data[*] stat_*}]
set_output_delay {*}$outside -max $outside_max $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# CLOCKS
set period 11.428
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.343 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: the scan enable is held low, so the scan data inputs of the flops are not timed.
set_case_analysis 0 [get_ports scan_en]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# The top drives every input from a strip register or buffer of the size that its own ports use
# (sg13g2_buf_4). Each output sees its first buffer on the top plus about 100 um of wire, so 20 fF,
# the figure that the top's ports carry.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides: the distributor's strip register drives cell_* and cfg_*,
# the partition's own flops drive cell_ready, soft_* and stat_*, and the top's merge registers take
# them. The top gets 60% of the period (6.86 ns) for its flop, the strip wire and its repeaters, and the
# partition keeps 4.57 ns between its pin and its first or last register. core_rst_n comes from the
# top's reset synchronizer in this clock, so its recovery and removal are timed like any input.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_max [expr {0.6 * $period}]

# cell input
set cell_inputs [get_ports {cell_valid cell_data[*] cell_layer cell_slot[*] cell_carrier[*]}]
set_input_delay {*}$outside -max $outside_max $cell_inputs
set_input_delay {*}$outside -min 0.0 $cell_inputs
set_output_delay {*}$outside -max $outside_max [get_ports cell_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cell_ready]

# configuration
set_input_delay {*}$outside -max $outside_max [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# soft-bit outputs
set soft_outputs [get_ports {soft_a_valid soft_a_data[*] soft_b_valid soft_b_data[*]}]
set_output_delay {*}$outside -max $outside_max $soft_outputs
set_output_delay {*}$outside -min 0.0 $soft_outputs
set_input_delay {*}$outside -max $outside_max [get_ports {soft_a_ready soft_b_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {soft_a_ready soft_b_ready}]

# status
set_output_delay {*}$outside -max $outside_max [get_ports stat_*]
set_output_delay {*}$outside -min 0.0 [get_ports stat_*]

# reset
set_input_delay {*}$outside -max $outside_max [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# scan
set_input_delay {*}$outside -max $outside_max [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

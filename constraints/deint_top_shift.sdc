source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode every register of the three domains runs on scan_clk through the clock muxes.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: the clock muxes select scan_clk and the reset synchronizers hold every reset inactive
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the flops load their scan inputs, the regional gates are open and the SRAMs are disabled
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the functional clocks are held low and reach no register through the muxes
set_case_analysis 0 [get_ports {core_clk eq_clk reg_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
# The tester's budget is 30% of the scan period on each side.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 12.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max 12.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the outputs during shift. They keep the same budget against
# scan_clk, so that every register path stays timed and none needs an exception.
set functional_inputs [get_ports {carrier_valid carrier_i[*] carrier_q[*] carrier_csi[*] carrier_index[*] carrier_symbol[*] carrier_segment[*] layer_a_ready layer_b_ready ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set functional_outputs [get_ports {carrier_ready layer_a_valid layer_a_soft[*] layer_a_start layer_b_valid layer_b_soft[*] layer_b_start tmcc_valid tmcc_param[*] ctl_ack ctl_rdata[*]}]
set_input_delay {*}$scan_outside -max 12.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 12.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# RESETS
# The reset inputs stay asynchronous in shift mode. Each is bounded to one scan_clk period into its reset
# synchronizer, with no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n eq_rst_n reg_rst_n}] -to [get_pins u_reset_sync_*.*/RESET_B]
# reset inputs: asynchronous, no hold relation
set_false_path -hold -from [get_ports {core_rst_n eq_rst_n reg_rst_n}] -to [get_pins u_reset_sync_*.*/RESET_B]

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 11.428 [get_ports core_clk]
set_clock_uncertainty -setup 0.343 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name eq_clk -period 15.38 [get_ports eq_clk]
set_clock_uncertainty -setup 0.462 [get_clocks eq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks eq_clk]

create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# MODE
# Functional mode: the scan clock muxes pass the functional clocks and the scan flops take their D inputs
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan enable off, so the regional gates follow their enables and the SRAMs are accessible
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the scan clock is held low and reaches no register through the muxes
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CARRIER INPUT (eq_clk)
set carrier_inputs [get_ports {carrier_valid carrier_i[*] carrier_q[*] carrier_csi[*] carrier_index[*] carrier_symbol[*] carrier_segment[*]}]
set eq_outside [at_mean_arrival eq_clk]
set_input_delay {*}$eq_outside -max 6.9 $carrier_inputs
set_input_delay {*}$eq_outside -min 0.0 $carrier_inputs
set_output_delay {*}$eq_outside -max 6.9 [get_ports carrier_ready]
set_output_delay {*}$eq_outside -min 0.0 [get_ports carrier_ready]

# SOFT-BIT STREAMS AND TMCC SIDEBAND (core_clk)
set stream_inputs [get_ports {layer_a_ready layer_b_ready}]
set stream_outputs [get_ports {layer_a_valid layer_a_soft[*] layer_a_start layer_b_valid layer_b_soft[*] layer_b_start tmcc_valid tmcc_param[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.6 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 4.6 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# REGISTER PORT (reg_clk)
set register_inputs [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set register_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 25.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 25.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# SCAN PORTS
# Scan data only moves in shift mode, but each chain stays in one clock domain, so every scan port also gets half
# the period of its chain's clock: chains 0 to 7 belong to the partitions and 8 and 9 to the top's core_clk flops,
# chain 10 to the eq_clk flops and chain 11 to the reg_clk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core_outside -max 5.714 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$eq_outside -max 7.69 [get_ports {scan_in[10]}]
set_input_delay {*}$eq_outside -min 0.0 [get_ports {scan_in[10]}]
set_input_delay {*}$reg_outside -max 25.0 [get_ports {scan_in[11]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core_outside -max 5.714 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$eq_outside -max 7.69 [get_ports {scan_out[10]}]
set_output_delay {*}$eq_outside -min 0.0 [get_ports {scan_out[10]}]
set_output_delay {*}$reg_outside -max 25.0 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[11]}]

# CROSSINGS
# Every crossing starts at a register and ends at a synchronizer's first stage or at a register that takes a
# record held stable since before its toggle or request was sent. Each is bounded to one core_clk period,
# which keeps a record ahead of the two synchronizer cycles that qualify it, and is free of hold checks.
# An empty match is an error, so that a renamed register cannot drop its bound unseen.
proc crossing_cells {pattern} {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
        error "crossing: no register matches $pattern"
    }
    return $cells
}

proc crossing_pins {pattern} {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        error "crossing: no pin matches $pattern"
    }
    return $pins
}

set crossing_bound 11.428

# link eq to core: eq_up level (bit 1 of the eq link state register), synchronized in core
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_eq_path.u_link_eq.link_state*] -to [crossing_pins u_link_core.u_sync_eq_up.first_stage*/D]
# link eq to core: eq_up level, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_eq_path.u_link_eq.link_state*] -to [crossing_pins u_link_core.u_sync_eq_up.first_stage*/D]

# link eq to core: symbol-done toggle, synchronized in core
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_eq_path.u_link_eq.done_toggle*] -to [crossing_pins u_link_core.u_sync_done.first_stage*/D]
# link eq to core: symbol-done toggle, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_eq_path.u_link_eq.done_toggle*] -to [crossing_pins u_link_core.u_sync_done.first_stage*/D]

# link eq to core: symbol-done record, held from two eq_clk cycles before its toggle, taken into the symbol queue
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_eq_path.u_link_eq.done_info*] -to [crossing_pins u_link_core.queue_data*/D]
# link eq to core: symbol-done record, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_eq_path.u_link_eq.done_info*] -to [crossing_pins u_link_core.queue_data*/D]

# link eq to core: TMCC report toggle, synchronized in core
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_eq_path.u_link_eq.tmcc_toggle*] -to [crossing_pins u_link_core.u_sync_tmcc.first_stage*/D]
# link eq to core: TMCC report toggle, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_eq_path.u_link_eq.tmcc_toggle*] -to [crossing_pins u_link_core.u_sync_tmcc.first_stage*/D]

# link eq to core: TMCC report record, held from one eq_clk cycle before its toggle
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_eq_path.u_link_eq.tmcc_report*] -to [crossing_pins u_link_core.tmcc_current*/D]
# link eq to core: TMCC report record, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_eq_path.u_link_eq.tmcc_report*] -to [crossing_pins u_link_core.tmcc_current*/D]

# link core to eq: core_up level, synchronized in eq
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_link_core.core_up*] -to [crossing_pins u_eq_path.u_link_eq.u_sync_core_up.first_stage*/D]
# link core to eq: core_up level, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_link_core.core_up*] -to [crossing_pins u_eq_path.u_link_eq.u_sync_core_up.first_stage*/D]

# link core to eq: buffer release toggles, one synchronizer each in eq
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_link_core.release_toggle*] -to [crossing_pins u_eq_path.u_link_eq.u_sync_release*.first_stage*/D]
# link core to eq: buffer release toggles, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_link_core.release_toggle*] -to [crossing_pins u_eq_path.u_link_eq.u_sync_release*.first_stage*/D]

# link core to eq: configuration toggle, synchronized in eq
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_link_core.config_toggle*] -to [crossing_pins u_eq_path.u_link_eq.u_sync_config.first_stage*/D]
# link core to eq: configuration toggle, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_link_core.config_toggle*] -to [crossing_pins u_eq_path.u_link_eq.u_sync_config.first_stage*/D]

# link core to eq: configuration record, loaded one core_clk cycle before its toggle and held at least eight cycles after it
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_link_core.config_data*] -to [crossing_pins u_eq_path.u_link_eq.pending_config*/D]
# link core to eq: configuration record, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_link_core.config_data*] -to [crossing_pins u_eq_path.u_link_eq.pending_config*/D]

# register port reg to core: request level, synchronized in core
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_register_port.request*] -to [crossing_pins u_registers.u_sync_request.first_stage*/D]
# register port reg to core: request level, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_register_port.request*] -to [crossing_pins u_registers.u_sync_request.first_stage*/D]

# register port reg to core: write flag, address and data, loaded with the request and read by core only once the
# synchronized request is high, two core_clk cycles later
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells {u_register_port.request_write* u_register_port.request_address* u_register_port.request_data*}] -to [get_clocks core_clk]
# register port reg to core: request fields, no hold relation between the clocks
set_false_path -hold -from [crossing_cells {u_register_port.request_write* u_register_port.request_address* u_register_port.request_data*}] -to [get_clocks core_clk]

# register port core to reg: acknowledge level, synchronized in reg
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_registers.acknowledge*] -to [crossing_pins u_register_port.u_sync_acknowledge.first_stage*/D]
# register port core to reg: acknowledge level, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_registers.acknowledge*] -to [crossing_pins u_register_port.u_sync_acknowledge.first_stage*/D]

# register port core to reg: read data, loaded with the acknowledge and taken once the synchronized acknowledge is high
set_max_delay $crossing_bound -ignore_clock_latency -from [crossing_cells u_registers.read_data*] -to [crossing_pins u_register_port.ctl_rdata*/D]
# register port core to reg: read data, no hold relation between the clocks
set_false_path -hold -from [crossing_cells u_registers.read_data*] -to [crossing_pins u_register_port.ctl_rdata*/D]

# RESETS
# Each reset input is asynchronous and reaches only its domain's reset synchronizer, and core_rst_n also the
# register port's, each of which releases it on its own clock. The wire to it is bounded to one period of that
# clock and has no hold check.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports core_rst_n] -to [crossing_pins u_reset_sync_core.*/RESET_B]
# core reset input: asynchronous, no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to [crossing_pins u_reset_sync_core.*/RESET_B]
# eq reset input: asynchronous, bounded to one eq_clk period
set_max_delay 15.38 -ignore_clock_latency -from [get_ports eq_rst_n] -to [crossing_pins u_reset_sync_eq.*/RESET_B]
# eq reset input: asynchronous, no hold relation
set_false_path -hold -from [get_ports eq_rst_n] -to [crossing_pins u_reset_sync_eq.*/RESET_B]
# reg reset input: asynchronous, bounded to one reg_clk period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports reg_rst_n] -to [crossing_pins u_reset_sync_reg.*/RESET_B]
# reg reset input: asynchronous, no hold relation
set_false_path -hold -from [get_ports reg_rst_n] -to [crossing_pins u_reset_sync_reg.*/RESET_B]
# core reset input, second synchronizer on reg_clk for the register port: asynchronous, bounded to one reg_clk period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [crossing_pins u_reset_sync_core_reg.*/RESET_B]
# core reset input on reg_clk: asynchronous, no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to [crossing_pins u_reset_sync_core_reg.*/RESET_B]

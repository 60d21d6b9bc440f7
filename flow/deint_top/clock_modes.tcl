source flow/deint_top/clock_plan.tcl
set block [ord::get_db_block]

# SCAN CLOCK BALANCE
# In shift mode scan_clk reaches the eq_clk and reg_clk muxes straight from its pin, while the core_clk
# registers wait behind the trunk, so the port registers of those two domains come about a nanosecond
# early. Delay cells on the scan clock ahead of each of the two muxes bring their registers to the mean
# arrival of the top datapath's gated tree, on the extracted wires. In functional mode the muxes do not
# pass that input.
set gated_top_net [[[$block findInst u_gate_top.u_cell] findITerm GCLK] getNet]
foreach domain {eq reg} {
  set mux [$block findInst u_clock_mux_$domain.u_cell]
  clock_balance $gated_top_net [list [[$mux findITerm X] getNet]] [list [$mux findITerm A1]] 0.0 \
    clock_delay_scan_$domain shift_slow $scan_delay_cell 0
}

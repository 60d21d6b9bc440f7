# SYNTHESIS
set clock_period 11.428
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
# Utilization counts standard cells and banks over the core, with the scan flops in.
set core_utilization 0.52
set core_margin 5.0
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set bank_gap 20.0
set bank_halo_pin_side 20.0
set pin_layer Metal4
set pin_pitch 4.8

# SCAN
set scan_enable_port scan_en
set scan_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}
set scan_band_height 30.24
set scan_avoid_last {*first_stage*}

# PLACEMENT
set place_density 0.60
set registers_beside_macros {RM_IHPSG13_*}

# CLOCK TREE
# Hold into the banks needs margin: their input hold times reach 1.06 ns at the slow corner.
set clock_max_skew 0.25
set hold_margin 0.1
set other_modes {shift}          ;# timed and repaired beside func from the tree on

# ROUTING
# The block owns Metal1 to Metal5. Metal1 holds the cell pins and rails, so signals start on Metal2.
set min_routing_layer Metal2
set max_routing_layer Metal5
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# FINISH
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}   ;# gaps under four sites take plain fillers
# Decaps and fillers stay within row_fill_keep um of the logic along each row; longer stretches are left
# empty for the fill (trim_fill.tcl).
set row_fill_keep 10.0
set row_fill_min_run 40.0
set row_fill_min_common 0.0      ;# as signed off in release 1.2's base; the top's rule would change the timing model

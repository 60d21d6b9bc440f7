# SYNTHESIS
set clock_period 11.428
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
# The die follows from the partition abstract: two partitions and three channels across, half as high as wide.
set partition_master deint_part
set pingpong_macro RM_IHPSG13_2P_1024x32_c2_bm_bist
set channel 40.0
set pingpong_gap 60.0            ;# vertical routes at the die centre pass between the two buffers
set pingpong_margin 20.0         ;# from the buffers' north edge to the north partitions
set pingpong_halo 10.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# POWER
set grid_strap_pitch 80.0         ;# the partition edges fall between the TopMetal2 straps
set grid_strap_width 10.0
set strip_strap_width 5.0         ;# TopMetal1 also carries the strip's signals
set sram_strap_pitch 20.0
set sram_strap_width 2.0

# SCAN
# Four chains of the top's own flops, each inside one clock domain. The partitions keep theirs.
set scan_enable_port scan_en
set scan_chains {
    {core_clk scan_in[8] scan_out[8]}
    {core_clk scan_in[9] scan_out[9]}
    {eq_clk scan_in[10] scan_out[10]}
    {reg_clk scan_in[11] scan_out[11]}
}
set scan_band_height 30.24
set scan_avoid_last {*first_stage*}

# PLACEMENT
set place_density 0.60
set registers_beside_macros {RM_IHPSG13_2P_*}  ;# read data registers under the buffers' pins

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1

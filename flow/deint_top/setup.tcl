# SYNTHESIS
set clock_period 11.428
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
# The die follows from the partition abstract: two partitions and three channels across, half as high as wide.
set partition_master deint_part
set pingpong_macro RM_IHPSG13_2P_1024x32_c2_bm_bist
set channel 40.0
set pingpong_gap 60.0            ;# vertical routes at the die centre pass between the two buffers
set pingpong_margin 15.0         ;# from the buffers' north edge to the north partitions, leaving 100 um of logic below
set pingpong_halo 10.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# POWER
set grid_strap_pitch 80.0         ;# the partition edges fall between the TopMetal2 straps
set grid_strap_width 10.0
# The TopMetal2 straps cross each partition at the same height in the partition's own frame, upright or
# mirrored, so that every partition keeps its TopMetal2 fill to the same bands between them.
set grid_strap_offset 20.46
set strip_strap_width 5.0         ;# TopMetal1 also carries the strip's signals
set sram_strap_pitch 20.0
set sram_strap_width 2.0

# CHECKS
# The reset inputs have no input delay: each is bounded by set_max_delay into its reset synchronizer.
set asynchronous_inputs {core_rst_n eq_rst_n reg_rst_n}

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
set place_density 0.45
set registers_beside_macros {RM_IHPSG13_2P_*}  ;# read data registers under the buffers' pins

# CLOCK TREE
# Places of the trunk and the H, in um from the die and the partitions (flow/deint_top/clock_plan.tcl).
set trunk_row_offset 15.0        ;# trunk row in the south channel
set gate_offset 15.0             ;# regional gates from the partition's pin edge
set tap_offset 20.0              ;# tap from the foot of the strip
set fold_gap 20.0                ;# rows of the folded third arm
set trunk_buffer sg13g2_buf_8
set trunk_spacing 550.0
set mux_chain_buffer sg13g2_buf_16  ;# eq_clk's chain to its gate, which has little insertion to spare
set clock_max_skew 0.25
set clock_delay_buffer sg13g2_buf_4
set root_delay_cell sg13g2_dlygate4sd1_1   ;# ahead of the always-running roots, where a buffer chain would toggle
set clock_delay_stages 8
set scan_delay_cell sg13g2_dlygate4sd3_1
set partition_clock_latency 0.90  ;# partition tree, slow corner, from its timing model (max_clock_tree_path)
set hold_margin 0.1
set other_modes {shift}          ;# timed and repaired beside func from the tree on

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1
# The top fills a tenth of its tracks, but the band under the ping-pong buffers carries the strip's
# east-west traffic, so the lower layers are cut less than in the partition.
set global_route_adjustments {Metal2 0.4 Metal3 0.2 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# FINISH
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}   ;# gaps under four sites take plain fillers
# Decaps and fillers stay within row_fill_keep um of the logic along each row; longer stretches are left
# empty for the fill (trim_fill.tcl).
set row_fill_keep 10.0
set row_fill_min_run 40.0
set row_fill_min_common 10.0     ;# rows sharing a well lose cells together only over 10 um or more (NW.b)

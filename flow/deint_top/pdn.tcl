# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on Metal1 and upright TopMetal1 straps feed the strip and the channels. The TopMetal1 straps stop at the
# partitions, whose own TopMetal1 supply pins take their place. TopMetal2 crosses the whole die and is the block's
# supply pin layer.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strip_strap_width -pitch $grid_strap_pitch -offset 20.0
add_pdn_stripe -grid top -layer TopMetal2 -width $grid_strap_width -pitch $grid_strap_pitch -offset $grid_strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 supply pins join the TopMetal2 straps where they cross.
define_pdn_grid -name partition -macro -cells [list $partition_master] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# PING-PONG BUFFERS
# The macro's supply pins run upright on Metal4, under the top's grid. Metal5 straps cross them and reach up to
# the TopMetal1 straps that pass over the macro.
define_pdn_grid -name pingpong -macro -cells [list $pingpong_macro] -grid_over_boundary -halo 5.0
add_pdn_stripe -grid pingpong -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid pingpong -layers {Metal4 Metal5}
add_pdn_connect -grid pingpong -layers {Metal5 TopMetal1}

pdngen

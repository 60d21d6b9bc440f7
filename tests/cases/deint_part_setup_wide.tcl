# Partition settings that miss the floorplan and scan targets. The floorplan check must report each change.
source flow/deint_part/setup.tcl

set core_utilization 0.60
set bank_halo_pin_side 60.0
set max_routing_layer TopMetal1
lappend scan_chains {core_clk scan_in[1] scan_out[1]}

# SPARE PLAN
# Groups on a hexagonal lattice of 185 um, whose farthest point is 107 um from a site, and no logic
# cell farther than 110 um from a group. Two more stand among the register file's flops, where a
# change to the host's view is made (specification, Spare cells).
set spare_pitch 185.0
set spare_reach 110.0
set spare_extra {u_registers.* 2}

# ECO STAGE
# No change is pending. Release 1.2's change (ERRORS bit 8 on group spare_010) is part of the RTL from release
# 1.3 on; its change list stands in this file at release 1.2's commit. A change list names the base cells that
# the change reads, each with its master (eco_cells: KEY {CELL MASTER}), the cell whose nearest unused group it
# takes (eco_group_near), the spare pins and what they join (eco_connections: ROLE PIN {net KEY PIN | spare ROLE
# PIN | clock KEY | reset KEY}), the names of new registers' outputs (eco_net_names: ROLE PIN NAME), and the base
# pins that move to a spare's output (eco_rewires: KEY PIN {spare ROLE PIN}).
set eco_cells {}
set eco_connections {}
set eco_net_names {}
set eco_rewires {}

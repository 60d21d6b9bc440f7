# SPARE PLAN
# Groups on a hexagonal lattice of 185 um, whose farthest point is 107 um from a site, and no logic
# cell farther than 110 um from a group (specification, Spare cells).
set spare_pitch 185.0
set spare_reach 110.0
set spare_extra {}

# ECO STAGE
# No change is pending. A change list here takes the form that the top's (flow/deint_top/eco.tcl) describes.
set eco_cells {}
set eco_connections {}
set eco_net_names {}
set eco_rewires {}

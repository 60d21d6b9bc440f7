# SPARE PLAN
# Groups on a hexagonal lattice of 185 um, whose farthest point is 107 um from a site, and no logic
# cell farther than 110 um from a group. Two more stand among the register file's flops, where a
# change to the host's view is made (specification, Spare cells).
set spare_pitch 185.0
set spare_reach 110.0
set spare_extra {u_registers.* 2}

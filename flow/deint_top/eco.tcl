# SPARE PLAN
# Groups on a hexagonal lattice of 185 um, whose farthest point is 107 um from a site, and no logic
# cell farther than 110 um from a group. Two more stand among the register file's flops, where a
# change to the host's view is made (specification, Spare cells).
set spare_pitch 185.0
set spare_reach 110.0
set spare_extra {u_registers.* 2}

# ECO STAGE
# ERRORS bit 8, TMCC lock lost (eco/, release 1.2). One group beside the register file realizes
#   locked_previous <= locked
#   lock_lost <= locked_previous & ~locked | lock_lost & ~errors_clear
#   read_value[8] <= lock_lost at the ERRORS address, the old value elsewhere
# The base's cells are named as synthesis and the layout left them, each with its master, so that a
# rebuilt base with other names or sizes stops the stage.
set eco_cells {
  locked_flop {u_link_core.tmcc_current\[5\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1}
  clear_flop {u_registers.errors_clear$_DFF_PP0_ sg13g2_sdfrbpq_1}
  errors_select {_18482_ sg13g2_nor3_1}
  read_gate {_18567_ sg13g2_a22oi_1}
}
set eco_group_near clear_flop

# Spare role, pin, and the net it joins: a pin's net (net CELL PIN), a spare's output (spare ROLE PIN),
# or a leaf of the clock or reset tree beside a register's own (clock CELL, reset CELL).
set eco_connections {
  flop0 D {net locked_flop Q}
  flop0 CLK {clock clear_flop}
  flop0 RESET_B {reset clear_flop}
  inv A {net locked_flop Q}
  and2 A {spare flop0 Q}
  and2 B {spare inv Y}
  nor2 A {spare flop1 Q_N}
  nor2 B {net clear_flop Q}
  or2 A {spare and2 X}
  or2 B {spare nor2 Y}
  flop1 D {spare or2 X}
  flop1 CLK {clock clear_flop}
  flop1 RESET_B {reset clear_flop}
  mux2 S {net errors_select Y}
  mux2 A0 {net read_gate A1}
  mux2 A1 {spare flop1 Q}
}

# The new registers' outputs carry the RTL's register names, by which equivalence pairs them.
set eco_net_names {
  flop0 Q u_registers.locked_previous
  flop1 Q u_registers.lock_lost
}

# Base cell, pin, and the net it moves to.
set eco_rewires {
  read_gate A1 {spare mux2 X}
}

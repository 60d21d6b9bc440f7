include = ["signoff/deint_top.limits.toml", "signoff/deint_top_common.toml", "$power_window"]
design = "build/deint_top_eco/deint_top.json"
patience = 6

# Release 1.2's top: the base top's routed database with ERRORS bit 8 made on its spare cells (eco/,
# flow/deint_top/eco.tcl). The design file names the patched copy of the RTL and testbench.
[vars]
power_window = "signoff/power/deint_top_load.toml"

[files]
synth = "build/deint_top_eco/1_synth.v"
def = "build/deint_top_eco/6_final.def"
gds = "build/deint_top_eco/6_filled.gds"

[decks]
density = true
extra_rules = false

# A metal-only change: every cell of the base keeps its master and place, and the pins and outline
# stay. The netlist and the clock tree differ, since two spare flops join the tree as its new sinks
# and spare gates are connected.
[frozen]
start = "build/deint_top/6_final.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "a metal-only change on spare cells that the base placed: placement, cells and their places, pins and outline stay; the netlist and the clock tree are not kept, since spare pins move off their ties and the two new flops join core_clk leaves as sinks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

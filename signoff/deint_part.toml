include = ["signoff/deint_part.limits.toml", "$power_window"]
design = "designs/$part_design.json"
patience = 3

# The partition's own testbench is its bench. The power figures of the block take the partition where it
# stands, in the top's workload run (-D part_design=deint_part_in_top, with that design's power window).
[vars]
part_design = "deint_part"
power_window = "signoff/power/deint_part_load.toml"

[files]
synth = "build/deint_part/1_synth.v"
def = "build/deint_part/6_final.def"
gds = "build/deint_part/6_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/deint_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deint_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL has the scan ports with outputs tied low"

# The partition's ports are registered on both sides; the top keeps 60% of the period for its flop,
# the strip wire and repeaters (specification, section Timing budgets).
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The GDS carries the fill, so the kit's density rules run too. The extra rule decks take hours on these
# dies and are left out as at a release. make extra-rules-deint_part runs them on the filled GDS (drc-r04).
[decks]
density = true
extra_rules = false

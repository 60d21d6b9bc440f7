include = "signoff/deint_top.limits.toml"
design = "designs/deint_top.json"
patience = 6

[files]
synth = "build/deint_top/1_synth.v"
def = "build/deint_top/6_final.def"
gds = "build/deint_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/deint_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deint_top_shift.sdc"]

# Scan ports in functional mode are timed against their chain's clock at half its period, and every
# port in shift mode at 30% of the scan clock's period; the specification gives no budget for either.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "deint_part"
lef = "build/deint_part/deint_part.lef"
gds = "build/deint_part/6_final.gds"
lib = { slow = "build/deint_part/deint_part_slow.lib", typical = "build/deint_part/deint_part_typ.lib", fast = "build/deint_part/deint_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL has the scan ports with outputs tied low"

# The extra rule decks take over an hour on these dies; they are left out as at a release.
[decks]
extra_rules = false

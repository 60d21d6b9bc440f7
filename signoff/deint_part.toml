include = "signoff/deint_part.limits.toml"
design = "designs/deint_part.json"
patience = 3

[files]
synth = "build/deint_part/1_synth.v"
def = "build/deint_part/6_final.def"
gds = "build/deint_part/6_final.gds"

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

include = ["signoff/deint_top.limits.toml", "signoff/deint_top_common.toml", "$power_window"]
design = "designs/deint_top.json"
patience = 6

# The power check takes the workload run's full-load window. The idle window's file, which counts each
# partition at its own idle figure, is written by the power target (-D power_window=FILE).
[vars]
power_window = "signoff/power/deint_top_load.toml"

[files]
synth = "build/deint_top/1_synth.v"
def = "build/deint_top/6_final.def"
gds = "build/deint_top/6_filled.gds"

# The GDS carries the fill, so the kit's density rules run too. The extra rule decks take hours on these
# dies and are left out as at a release. make extra-rules-deint_top runs them on the filled GDS (drc-r05).
[decks]
density = true
extra_rules = false

# A bench of its own beside the locked one: every writable register after a core reset alone. It catches a lost
# reset on CONTROL's three-segment flag, which the locked bench's random starts can miss (tb/README.rst).
[[extra_bench]]
top = "reset_registers_tb"
files = ["tests/reset_registers_tb.sv"]
plusargs = ["+seed=1"]

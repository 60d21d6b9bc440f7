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
# reset on CONTROL's three-segment flag, which the locked bench's random starts can miss (testbench notes).
[[extra_bench]]
top = "reset_registers_tb"
files = ["tests/reset_registers_tb.sv"]
plusargs = ["+seed=1"]

# Resets of one domain against the crossings: a configuration write aimed at the entry to RUN after an eq or a
# core reset, a read cut by a core reset, an eq reset just after a symbol, the reg_clk edge of ctl_ack of a write
# at the entry to RUN, and the set carried by symbols sent right after that ctl_ack (by an equalizer that waits
# for an eq_clk edge, or a prompt one that answers the rise) or after the second of two writes in a row
# (testbench notes).
[[extra_bench]]
top = "link_reset_tb"
files = ["tests/link_reset_tb.sv"]
plusargs = ["+test=config_eq_reset", "+test=config_core_reset", "+test=read_core_reset", "+test=done_eq_reset", "+test=config_entry_ack", "+test=config_core_entry_ack", "+test=config_spaced_ack", "+test=config_entry_ack_prompt", "+test=config_core_entry_ack_prompt"]

# The carrier port and the status flags: the low cycle after a symbol's last carrier, the configuration a symbol
# starts with, a core reset against a symbol's first carriers, the held flag after an order error at a boundary,
# an absent layer B, and TMCC_STATUS[8:7] against tmcc_param (testbench notes).
[[extra_bench]]
top = "symbol_start_tb"
files = ["model/deint_model_pkg.sv", "tests/symbol_start_tb.sv"]
plusargs = ["+test=ready_gap", "+test=start_config", "+test=start_reset", "+test=held_flag", "+test=absent_layer", "+test=status_flags"]

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # ceiling: twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static IR drop per rail

[routing]
top_layer = "TopMetal1"            # the top routes to TopMetal1
top_supply_layer = "TopMetal2"     # with power on TopMetal2

# Clocks. Slow corner 1.08 V 125 C with OCV; setup uncertainty 3% of period, hold 50 ps.
[[timing.clock]]
name = "core_clk"                  # 87.5 MHz from the chip clock generator
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = "eq_clk"                    # 65.016 MHz from the equalizer, asynchronous
modes = ["func"]
period_ns = 15.38
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "reg_clk"                   # 20 MHz from the host bridge, asynchronous
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk"                  # 25 MHz, scan shift only
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode. Each interface's budget holds in both directions.
[[timing.port]]
name = "carrier_*"                 # carrier input (west, eq_clk): 6.9 ns
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "layer_a_*"                 # layer A soft-bit stream (east, core_clk): 4.6 ns
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "layer_b_*"                 # layer B soft-bit stream (east, core_clk): 4.6 ns
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tmcc_*"                    # TMCC parameter sideband (east, core_clk): 4.6 ns
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"                     # register port (north, reg_clk): 25 ns
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                         # every other port, clocks and scan included: driver and load only
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: a mode 3 symbol of 1,152 data carriers leaves within 1,500 core cycles of its last input.
# The bench prints 'FIGURE symbol_latency_cycles N' in its workload run.
[[goal]]
figure = "bench_symbol_latency_cycles"
max = 1500

# Outline at RTL freeze: four partitions, 40 um channels and the central strip, 2:1 (6,576.96 x 3,288.48 um)
[[goal]]
figure = "die_area_um2"
max = 21650000

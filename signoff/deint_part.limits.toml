kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # ceiling: twice the partition's estimate of 15,000 cells

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% static IR drop per rail

[routing]
top_layer = "Metal5"               # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1"     # with their grid on Metal5 and TopMetal1

[[timing.clock]]
name = "core_clk"                  # 87.5 MHz, gated at the top by this partition's regional gate
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = "scan_clk"                  # 25 MHz on the same pin, scan shift only
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 52% starting utilization gives 3,228.48 x 1,338.12 um
[[goal]]
figure = "die_area_um2"
max = 4330000

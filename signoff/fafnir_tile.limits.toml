# Fafnir-CPR tile: one of sixteen identical hardened tiles of the carrier phase recovery block.
# Specification limits. Port budgets of this partition follow from the top's budget and stay in the project.

kind = "block"
kit = "asap7"
cells = 54000                          # ceiling: twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 0.3                      # this level's share of the 2% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock, functional mode: 1.125 GHz at SS 0.63 V 100 C, with OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 58% utilization, about five times as wide as tall
# (186.57 x 37.80 um)
[[goal]]
figure = "die_area_um2"
max = 7060

# Fafnir-CPR top level: sixteen tiles in one column, the top strip, and the ports.
# Specification limits.

kind = "block"
kit = "asap7"
cells = 20000                          # ceiling: twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.7                      # this level's share of the 2% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional mode: 1.125 GHz at SS 0.63 V 100 C, with OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# Configuration clock, functional mode: 200 MHz, asynchronous to the core
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz, every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Equalizer data, west edge
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

# FEC decoder data, east edge
[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Control port, on the configuration clock
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: 64 symbols every core cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

# Input to output latency, in core cycles, and its spread over the 64 lanes
[[goal]]
figure = "bench_latency_cycles"
max = 25

[[goal]]
figure = "bench_lane_latency_spread"
max = 0

# Outline at RTL freeze: sixteen tiles at 58% utilization, channels of at
# most 10 um, the top strip and the port buffer strips (199.53 x 775.98 um)
[[goal]]
figure = "die_area_um2"
max = 155000

name,figure,value
fafnir_cpr,bench_cycles,3267
fafnir_cpr,bench_lane_latency_spread,0
fafnir_cpr,bench_latency_cycles,23
fafnir_cpr,bench_symbols_per_cycle,64
fafnir_cpr,cell_area_um2,1168.83
fafnir_cpr,core_area_um2,152729
fafnir_cpr,die_area_um2,154831
fafnir_cpr,excepted_endpoints,3658
fafnir_cpr,exceptions,17
fafnir_cpr,hold_slack_ns,0.000728
fafnir_cpr,max_delays_ns,13.832
fafnir_cpr,period_ns,0.888
fafnir_cpr,power_mw,353.947
fafnir_cpr,setup_slack_ns,0.013168
fafnir_cpr,synth_cells,4901
fafnir_cpr,timed_endpoints,12296
fafnir_cpr,wire_length_um,167703
fafnir_cpr-eco1,bench_cycles,3267
fafnir_cpr-eco1,bench_lane_latency_spread,0
fafnir_cpr-eco1,bench_latency_cycles,23
fafnir_cpr-eco1,bench_symbols_per_cycle,64
fafnir_cpr-eco1,cell_area_um2,1168.83
fafnir_cpr-eco1,core_area_um2,152729
fafnir_cpr-eco1,die_area_um2,154831
fafnir_cpr-eco1,excepted_endpoints,3658
fafnir_cpr-eco1,exceptions,17
fafnir_cpr-eco1,hold_slack_ns,0.000738
fafnir_cpr-eco1,max_delays_ns,13.832
fafnir_cpr-eco1,period_ns,0.888
fafnir_cpr-eco1,power_mw,354.167
fafnir_cpr-eco1,setup_slack_ns,0.013038
fafnir_cpr-eco1,synth_cells,4901
fafnir_cpr-eco1,timed_endpoints,12296
fafnir_cpr-eco1,wire_length_um,167703
fafnir_tile,bench_cycles,3267
fafnir_tile,bench_lane_latency_spread,0
fafnir_tile,bench_latency_cycles,23
fafnir_tile,bench_symbols_per_cycle,64
fafnir_tile,cell_area_um2,4205.54
fafnir_tile,core_area_um2,6811.19
fafnir_tile,die_area_um2,7052.35
fafnir_tile,excepted_endpoints,0
fafnir_tile,exceptions,1
fafnir_tile,hold_slack_ns,0.005074
fafnir_tile,period_ns,0.888
fafnir_tile,power_mw,21.6229
fafnir_tile,setup_slack_ns,0.002947
fafnir_tile,synth_cells,30089
fafnir_tile,timed_endpoints,15516
fafnir_tile,wire_length_um,96892.3
fafnir_tile-eco1,bench_cycles,3267
fafnir_tile-eco1,bench_lane_latency_spread,0
fafnir_tile-eco1,bench_latency_cycles,23
fafnir_tile-eco1,bench_symbols_per_cycle,64
fafnir_tile-eco1,cell_area_um2,4208.15
fafnir_tile-eco1,core_area_um2,6811.19
fafnir_tile-eco1,die_area_um2,7052.35
fafnir_tile-eco1,excepted_endpoints,0
fafnir_tile-eco1,exceptions,1
fafnir_tile-eco1,hold_slack_ns,0.005088
fafnir_tile-eco1,period_ns,0.888
fafnir_tile-eco1,power_mw,21.6364
fafnir_tile-eco1,setup_slack_ns,0.003006
fafnir_tile-eco1,synth_cells,28413
fafnir_tile-eco1,timed_endpoints,15516
fafnir_tile-eco1,wire_length_um,97255.6

name,figure,value
fafnir_tile,bench_cycles,3267
fafnir_tile,bench_lane_latency_spread,0
fafnir_tile,bench_latency_cycles,23
fafnir_tile,bench_symbols_per_cycle,64
fafnir_tile,cell_area_um2,4142.41
fafnir_tile,core_area_um2,6811.19
fafnir_tile,die_area_um2,7052.35
fafnir_tile,excepted_endpoints,0
fafnir_tile,exceptions,1
fafnir_tile,hold_slack_ns,0.002216
fafnir_tile,period_ns,0.888
fafnir_tile,power_mw,21.7316
fafnir_tile,setup_slack_ns,0.004328
fafnir_tile,synth_cells,30089
fafnir_tile,timed_endpoints,15516
fafnir_tile,wire_length_um,95942.7

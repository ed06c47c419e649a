name,figure,value
flow_counter,bench_load_end_ns,14473
flow_counter,bench_load_start_ns,251
flow_counter,bench_sweep_cycles,2035
flow_counter,bench_update_rate_pct,93.75
flow_counter,cell_area_um2,4285.03
flow_counter,core_area_um2,15024.3
flow_counter,die_area_um2,15559
flow_counter,excepted_endpoints,320
flow_counter,exceptions,11
flow_counter,hold_slack_ns,0.004937
flow_counter,max_delays_ns,0.889
flow_counter,period_ns,0.8889
flow_counter,power_mw,39.7447
flow_counter,setup_slack_ns,0.037423
flow_counter,synth_cells,21921
flow_counter,timed_endpoints,42656
flow_counter,wire_length_um,183068

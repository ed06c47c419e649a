name,figure,value
flow_counter,bench_load_end_ns,14473
flow_counter,bench_load_start_ns,251
flow_counter,bench_sweep_cycles,2035
flow_counter,bench_update_rate_pct,93.75
flow_counter,cell_area_um2,4299.03
flow_counter,core_area_um2,13662.9
flow_counter,die_area_um2,15559
flow_counter,excepted_endpoints,320
flow_counter,exceptions,11
flow_counter,hold_slack_ns,0.003931
flow_counter,max_delays_ns,0.889
flow_counter,period_ns,0.8889
flow_counter,power_mw,39.7976
flow_counter,setup_slack_ns,0.059039
flow_counter,synth_cells,21921
flow_counter,timed_endpoints,42656
flow_counter,wire_length_um,176816
flow_counter_1250,bench_load_end_ns,13035
flow_counter_1250,bench_load_start_ns,235
flow_counter_1250,bench_sweep_cycles,2035
flow_counter_1250,bench_update_rate_pct,93.75
flow_counter_1250,cell_area_um2,4386.66
flow_counter_1250,core_area_um2,13662.9
flow_counter_1250,die_area_um2,15559
flow_counter_1250,excepted_endpoints,320
flow_counter_1250,exceptions,11
flow_counter_1250,hold_slack_ns,0.00777
flow_counter_1250,max_delays_ns,0.8
flow_counter_1250,period_ns,0.8
flow_counter_1250,power_mw,44.533
flow_counter_1250,setup_slack_ns,0.036115
flow_counter_1250,synth_cells,22309
flow_counter_1250,timed_endpoints,43010
flow_counter_1250,wire_length_um,191821
flow_counter_1250_eco,bench_host_clears_drain_passes,11.4
flow_counter_1250_eco,bench_load_end_ns,13035
flow_counter_1250_eco,bench_load_start_ns,235
flow_counter_1250_eco,bench_sweep_cycles,2035
flow_counter_1250_eco,bench_update_rate_pct,93.75
flow_counter_1250_eco,cell_area_um2,4386.66
flow_counter_1250_eco,core_area_um2,13662.9
flow_counter_1250_eco,die_area_um2,15559
flow_counter_1250_eco,excepted_endpoints,320
flow_counter_1250_eco,exceptions,11
flow_counter_1250_eco,hold_slack_ns,0.00777
flow_counter_1250_eco,max_delays_ns,0.8
flow_counter_1250_eco,period_ns,0.8
flow_counter_1250_eco,power_mw,44.4548
flow_counter_1250_eco,setup_slack_ns,0.036175
flow_counter_1250_eco,synth_cells,22247
flow_counter_1250_eco,timed_endpoints,43010
flow_counter_1250_eco,wire_length_um,192305
flow_counter_8bank,bench_host_clears_drain_passes,8.5
flow_counter_8bank,bench_load_end_ns,14473
flow_counter_8bank,bench_load_start_ns,251
flow_counter_8bank,bench_sweep_cycles,2048
flow_counter_8bank,bench_update_rate_pct,93.75
flow_counter_8bank,cell_area_um2,3821.68
flow_counter_8bank,core_area_um2,11838.4
flow_counter_8bank,die_area_um2,13689.7
flow_counter_8bank,excepted_endpoints,320
flow_counter_8bank,exceptions,11
flow_counter_8bank,hold_slack_ns,0.007461
flow_counter_8bank,max_delays_ns,0.889
flow_counter_8bank,period_ns,0.8889
flow_counter_8bank,power_mw,32.6324
flow_counter_8bank,setup_slack_ns,0.127553
flow_counter_8bank,synth_cells,19008
flow_counter_8bank,timed_endpoints,38366
flow_counter_8bank,wire_length_um,148582
flow_counter_8bank_lp,bench_gate_check_pulses,18152
flow_counter_8bank_lp,bench_gate_config_pulses,3
flow_counter_8bank_lp,bench_gate_data_pulses,34168
flow_counter_8bank_lp,bench_gate_decide_pulses,18160
flow_counter_8bank_lp,bench_gate_front_pulses,21012
flow_counter_8bank_lp,bench_gate_history_pulses,51483
flow_counter_8bank_lp,bench_gate_read_pulses,34152
flow_counter_8bank_lp,bench_gate_state_pulses,18264
flow_counter_8bank_lp,bench_gate_write_pulses,27500
flow_counter_8bank_lp,bench_host_clears_drain_passes,8.5
flow_counter_8bank_lp,bench_load_end_ns,14473
flow_counter_8bank_lp,bench_load_start_ns,251
flow_counter_8bank_lp,bench_sweep_cycles,2048
flow_counter_8bank_lp,bench_update_rate_pct,93.75
flow_counter_8bank_lp,cell_area_um2,3750.21
flow_counter_8bank_lp,core_area_um2,11838.4
flow_counter_8bank_lp,die_area_um2,13689.7
flow_counter_8bank_lp,excepted_endpoints,320
flow_counter_8bank_lp,exceptions,11
flow_counter_8bank_lp,hold_slack_ns,0.003771
flow_counter_8bank_lp,max_delays_ns,0.889
flow_counter_8bank_lp,period_ns,0.8889
flow_counter_8bank_lp,power_mw,28.3778
flow_counter_8bank_lp,setup_slack_ns,0.1061
flow_counter_8bank_lp,synth_cells,18178
flow_counter_8bank_lp,timed_endpoints,38561
flow_counter_8bank_lp,wire_length_um,147155
flow_counter_eco,bench_load_end_ns,14473
flow_counter_eco,bench_load_start_ns,251
flow_counter_eco,bench_sweep_cycles,2035
flow_counter_eco,bench_update_rate_pct,93.75
flow_counter_eco,cell_area_um2,4353.68
flow_counter_eco,core_area_um2,13662.9
flow_counter_eco,die_area_um2,15559
flow_counter_eco,excepted_endpoints,320
flow_counter_eco,exceptions,11
flow_counter_eco,hold_slack_ns,0.00402
flow_counter_eco,max_delays_ns,0.889
flow_counter_eco,period_ns,0.8889
flow_counter_eco,power_mw,39.8279
flow_counter_eco,setup_slack_ns,0.025746
flow_counter_eco,synth_cells,21860
flow_counter_eco,timed_endpoints,42914
flow_counter_eco,wire_length_um,182354

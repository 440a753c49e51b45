name,figure,value
dsch,bench_alternating_commands_per_cycle,1
dsch,bench_bus_latency_cycles,2
dsch,bench_commands_per_cycle,1
dsch,bench_hit_queue_cycles,6
dsch,bench_one_master_commands_per_cycle,1
dsch,cell_area_um2,12766.3
dsch,core_area_um2,26782.7
dsch,die_area_um2,28244.4
dsch,excepted_endpoints,8
dsch,exceptions,10
dsch,hold_slack_ns,0.002229
dsch,max_delays_ns,0.5
dsch,period_ns,1.111
dsch,power_mw,52.7624
dsch,setup_slack_ns,0.003382
dsch,synth_cells,80031
dsch,timed_endpoints,44212
dsch,wire_length_um,953589

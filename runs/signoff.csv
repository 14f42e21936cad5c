name,figure,value
btb,bench_cycles,2981
btb,bench_decode_cycles_per_line,4
btb,bench_decode_positions,16
btb,bench_lookups_per_cycle,2
btb,bench_writes_per_cycle,1
btb,cell_area_um2,13621
btb,core_area_um2,43479.7
btb,decode_position_cycles,64
btb,die_area_um2,45307.5
btb,excepted_endpoints,8
btb,exceptions,5
btb,hold_slack_ns,0.010177
btb,max_delays_ns,11.111
btb,outline_aspect,1.19556
btb,period_ns,1.111
btb,power_mw,144.459
btb,setup_slack_ns,0.010046
btb,synth_cells,90080
btb,timed_endpoints,70233
btb,wire_length_um,798739

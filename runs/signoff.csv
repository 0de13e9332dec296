name,figure,value
exu,bench_cycles,4552
exu,bench_macs_per_cycle,8
exu,bench_sb_ops_per_cycle,1
exu,bench_stall_rate,0
exu,cell_area_um2,5566.5
exu,core_area_um2,13585.2
exu,die_area_um2,14671.1
exu,excepted_endpoints,704
exu,exceptions,14
exu,hold_slack_ns,0.007558
exu,max_delays_ns,1.01725
exu,period_ns,1.01725
exu,power_mw,91.7765
exu,setup_slack_ns,0.0571
exu,synth_cells,29029
exu,timed_endpoints,23326
exu,wire_length_um,419375

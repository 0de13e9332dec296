name,figure,value
exu,bench_cycles,4592
exu,bench_macs_per_cycle,8
exu,bench_sb_ops_per_cycle,1
exu,bench_stall_rate,0
exu,cell_area_um2,5530.28
exu,core_area_um2,13585.2
exu,die_area_um2,14671.1
exu,excepted_endpoints,704
exu,exceptions,14
exu,hold_slack_ns,0.00735
exu,max_delays_ns,1.01725
exu,period_ns,1.01725
exu,power_mw,91.6254
exu,setup_slack_ns,0.035837
exu,synth_cells,29065
exu,timed_endpoints,23326
exu,wire_length_um,428433
exu_1106,bench_cycles,4773
exu_1106,bench_macs_per_cycle,8
exu_1106,bench_sb_ops_per_cycle,1
exu_1106,bench_stall_rate,0
exu_1106,cell_area_um2,5589.52
exu_1106,core_area_um2,13585.2
exu_1106,die_area_um2,14671.1
exu_1106,excepted_endpoints,880
exu_1106,exceptions,17
exu_1106,hold_slack_ns,0.006494
exu_1106,max_delays_ns,0.90422
exu_1106,period_ns,0.90422
exu_1106,power_mw,102.583
exu_1106,setup_slack_ns,0.044333
exu_1106,synth_cells,29197
exu_1106,timed_endpoints,23326
exu_1106,wire_length_um,405680
exu_1106_eco,bench_cycles,4773
exu_1106_eco,bench_macs_per_cycle,8
exu_1106_eco,bench_sb_ops_per_cycle,1
exu_1106_eco,bench_stall_rate,0
exu_1106_eco,cell_area_um2,5589.52
exu_1106_eco,core_area_um2,13585.2
exu_1106_eco,die_area_um2,14671.1
exu_1106_eco,eco_cells_changed,0
exu_1106_eco,excepted_endpoints,880
exu_1106_eco,exceptions,17
exu_1106_eco,hold_slack_ns,0.006494
exu_1106_eco,max_delays_ns,0.90422
exu_1106_eco,period_ns,0.90422
exu_1106_eco,power_mw,102.631
exu_1106_eco,setup_slack_ns,0.028848
exu_1106_eco,synth_cells,29248
exu_1106_eco,timed_endpoints,23326
exu_1106_eco,wire_length_um,407407
exu_compact,bench_cycles,4592
exu_compact,bench_macs_per_cycle,8
exu_compact,bench_sb_ops_per_cycle,1
exu_compact,bench_stall_rate,0
exu_compact,cell_area_um2,5558.14
exu_compact,core_area_um2,11460.6
exu_compact,die_area_um2,12465.6
exu_compact,excepted_endpoints,704
exu_compact,exceptions,14
exu_compact,hold_slack_ns,0.007628
exu_compact,max_delays_ns,1.01725
exu_compact,period_ns,1.01725
exu_compact,power_mw,91.6672
exu_compact,setup_slack_ns,0.05315
exu_compact,synth_cells,29065
exu_compact,timed_endpoints,23326
exu_compact,wire_length_um,415053
exu_eco,bench_cycles,4592
exu_eco,bench_macs_per_cycle,8
exu_eco,bench_sb_ops_per_cycle,1
exu_eco,bench_stall_rate,0
exu_eco,cell_area_um2,5534.77
exu_eco,core_area_um2,13585.2
exu_eco,die_area_um2,14671.1
exu_eco,eco_cells_changed,44
exu_eco,excepted_endpoints,704
exu_eco,exceptions,14
exu_eco,hold_slack_ns,0.001807
exu_eco,max_delays_ns,1.01725
exu_eco,period_ns,1.01725
exu_eco,power_mw,91.6333
exu_eco,setup_slack_ns,0.035837
exu_eco,synth_cells,29157
exu_eco,timed_endpoints,23326
exu_eco,wire_length_um,428949

name,figure,value
bsu,bench_decision_cycles,1238
bsu,bench_intake_lit_bytes_per_cycle,4
bsu,bench_intake_seq_per_cycle,1
bsu,bench_release_seq_per_cycle,1
bsu,cell_area_um2,11675.4
bsu,core_area_um2,68872.7
bsu,die_area_um2,71179.3
bsu,excepted_endpoints,2500
bsu,exceptions,23
bsu,hold_slack_ns,0.01499
bsu,max_delays_ns,10.909
bsu,period_ns,0.909
bsu,power_mw,155.046
bsu,setup_slack_ns,0.02064
bsu,synth_cells,65168
bsu,timed_endpoints,53027
bsu,wire_length_um,479433

name,figure,value
vertex_compactor,bench_beats1_block_cycles,16
vertex_compactor,bench_beats1_late_response_block_cycles,16
vertex_compactor,bench_beats2_block_cycles,32
vertex_compactor,bench_beats2_late_response_block_cycles,32
vertex_compactor,bench_beats3_block_cycles,48
vertex_compactor,bench_beats3_late_response_block_cycles,48
vertex_compactor,bench_beats4_block_cycles,64
vertex_compactor,bench_beats4_late_response_block_cycles,64
vertex_compactor,bench_beats_switch_lost_cycles,0
vertex_compactor,bench_block_cycles,64
vertex_compactor,bench_idle_end_ns,859.5
vertex_compactor,bench_idle_start_ns,259.5
vertex_compactor,bench_lanes,8
vertex_compactor,bench_load_end_ns,3175.5
vertex_compactor,bench_load_start_ns,1127.5
vertex_compactor,bench_mixed_block_cycles,66.31
vertex_compactor,bench_short_block_cycles,64
vertex_compactor,block_throughput,512
vertex_compactor,block_throughput_late_responses,512
vertex_compactor,cell_area_um2,7074.08
vertex_compactor,core_area_um2,20693.4
vertex_compactor,die_area_um2,21972.7
vertex_compactor,excepted_endpoints,741
vertex_compactor,exceptions,11
vertex_compactor,hold_slack_ns,0.007109
vertex_compactor,max_delays_ns,13.25
vertex_compactor,one_beat_block_cycles_late_responses,16
vertex_compactor,period_ns,1
vertex_compactor,power_mw,131.278
vertex_compactor,setup_slack_ns,0.022735
vertex_compactor,synth_cells,49204
vertex_compactor,timed_endpoints,30181
vertex_compactor,wire_length_um,330185
vertex_compactor-1100,bench_beats1_block_cycles,16
vertex_compactor-1100,bench_beats1_late_response_block_cycles,16
vertex_compactor-1100,bench_beats2_block_cycles,32
vertex_compactor-1100,bench_beats2_late_response_block_cycles,32
vertex_compactor-1100,bench_beats3_block_cycles,48
vertex_compactor-1100,bench_beats3_late_response_block_cycles,48
vertex_compactor-1100,bench_beats4_block_cycles,64
vertex_compactor-1100,bench_beats4_late_response_block_cycles,64
vertex_compactor-1100,bench_beats_switch_lost_cycles,0
vertex_compactor-1100,bench_block_cycles,64
vertex_compactor-1100,bench_idle_end_ns,780.426
vertex_compactor-1100,bench_idle_start_ns,235.626
vertex_compactor-1100,bench_lanes,8
vertex_compactor-1100,bench_load_end_ns,2885.17
vertex_compactor-1100,bench_load_start_ns,1025.59
vertex_compactor-1100,bench_mixed_block_cycles,66.44
vertex_compactor-1100,bench_short_block_cycles,64
vertex_compactor-1100,block_throughput,512
vertex_compactor-1100,block_throughput_late_responses,512
vertex_compactor-1100,cell_area_um2,7429.2
vertex_compactor-1100,core_area_um2,20693.4
vertex_compactor-1100,die_area_um2,21972.7
vertex_compactor-1100,excepted_endpoints,741
vertex_compactor-1100,exceptions,11
vertex_compactor-1100,hold_slack_ns,0.001198
vertex_compactor-1100,max_delays_ns,13.066
vertex_compactor-1100,one_beat_block_cycles_late_responses,16
vertex_compactor-1100,period_ns,0.908
vertex_compactor-1100,power_mw,147.585
vertex_compactor-1100,setup_slack_ns,0.003941
vertex_compactor-1100,synth_cells,51009
vertex_compactor-1100,timed_endpoints,30121
vertex_compactor-1100,wire_length_um,368184
vertex_compactor-eco,bench_beats1_block_cycles,16
vertex_compactor-eco,bench_beats1_late_response_block_cycles,16
vertex_compactor-eco,bench_beats2_block_cycles,32
vertex_compactor-eco,bench_beats2_late_response_block_cycles,32
vertex_compactor-eco,bench_beats3_block_cycles,48
vertex_compactor-eco,bench_beats3_late_response_block_cycles,48
vertex_compactor-eco,bench_beats4_block_cycles,64
vertex_compactor-eco,bench_beats4_late_response_block_cycles,64
vertex_compactor-eco,bench_beats_switch_lost_cycles,0
vertex_compactor-eco,bench_block_cycles,64
vertex_compactor-eco,bench_idle_end_ns,859.5
vertex_compactor-eco,bench_idle_start_ns,259.5
vertex_compactor-eco,bench_lanes,8
vertex_compactor-eco,bench_load_end_ns,3175.5
vertex_compactor-eco,bench_load_start_ns,1127.5
vertex_compactor-eco,bench_mixed_block_cycles,66.31
vertex_compactor-eco,bench_short_block_cycles,64
vertex_compactor-eco,block_throughput,512
vertex_compactor-eco,block_throughput_late_responses,512
vertex_compactor-eco,cell_area_um2,7072.09
vertex_compactor-eco,core_area_um2,20693.4
vertex_compactor-eco,die_area_um2,21972.7
vertex_compactor-eco,eco_cells_changed,119
vertex_compactor-eco,excepted_endpoints,741
vertex_compactor-eco,exceptions,11
vertex_compactor-eco,hold_slack_ns,0.007396
vertex_compactor-eco,max_delays_ns,13.25
vertex_compactor-eco,one_beat_block_cycles_late_responses,16
vertex_compactor-eco,period_ns,1
vertex_compactor-eco,power_mw,131.267
vertex_compactor-eco,setup_slack_ns,0.019062
vertex_compactor-eco,synth_cells,50168
vertex_compactor-eco,timed_endpoints,30173
vertex_compactor-eco,wire_length_um,332347
vertex_compactor-eco-id,bench_beats1_block_cycles,16
vertex_compactor-eco-id,bench_beats1_late_response_block_cycles,16
vertex_compactor-eco-id,bench_beats2_block_cycles,32
vertex_compactor-eco-id,bench_beats2_late_response_block_cycles,32
vertex_compactor-eco-id,bench_beats3_block_cycles,48
vertex_compactor-eco-id,bench_beats3_late_response_block_cycles,48
vertex_compactor-eco-id,bench_beats4_block_cycles,64
vertex_compactor-eco-id,bench_beats4_late_response_block_cycles,64
vertex_compactor-eco-id,bench_beats_switch_lost_cycles,0
vertex_compactor-eco-id,bench_block_cycles,64
vertex_compactor-eco-id,bench_idle_end_ns,859.5
vertex_compactor-eco-id,bench_idle_start_ns,259.5
vertex_compactor-eco-id,bench_lanes,8
vertex_compactor-eco-id,bench_load_end_ns,3175.5
vertex_compactor-eco-id,bench_load_start_ns,1127.5
vertex_compactor-eco-id,bench_mixed_block_cycles,66.31
vertex_compactor-eco-id,bench_short_block_cycles,64
vertex_compactor-eco-id,block_throughput,512
vertex_compactor-eco-id,block_throughput_late_responses,512
vertex_compactor-eco-id,cell_area_um2,7072.09
vertex_compactor-eco-id,cells_changed,0
vertex_compactor-eco-id,core_area_um2,20693.4
vertex_compactor-eco-id,die_area_um2,21972.7
vertex_compactor-eco-id,excepted_endpoints,741
vertex_compactor-eco-id,exceptions,11
vertex_compactor-eco-id,hold_slack_ns,0.00745
vertex_compactor-eco-id,max_delays_ns,13.25
vertex_compactor-eco-id,one_beat_block_cycles_late_responses,16
vertex_compactor-eco-id,period_ns,1
vertex_compactor-eco-id,power_mw,131.271
vertex_compactor-eco-id,setup_slack_ns,0.018851
vertex_compactor-eco-id,synth_cells,49648
vertex_compactor-eco-id,timed_endpoints,30173
vertex_compactor-eco-id,wire_length_um,332767

name,figure,value
tenon_ogw,bench_bist_cycles,5483
tenon_ogw,bench_latency_cycles,20
tenon_ogw,bench_packet_cycles,4
tenon_ogw,bench_slot_ratio,0.8766
tenon_ogw,cell_area_um2,17167.2
tenon_ogw,core_area_um2,49380.7
tenon_ogw,die_area_um2,51358.9
tenon_ogw,excepted_endpoints,1244
tenon_ogw,exceptions,79
tenon_ogw,hold_slack_ns,0.001531
tenon_ogw,max_delays_ns,0.943
tenon_ogw,period_ns,0.943
tenon_ogw,power_mw,134.178
tenon_ogw,setup_slack_ns,0.011915
tenon_ogw,synth_cells,100361
tenon_ogw,timed_endpoints,224245
tenon_ogw,wire_length_um,1.12298e+06

name,figure,value
tenon_ogw,bench_bist_cycles,5483
tenon_ogw,bench_latency_cycles,20
tenon_ogw,bench_packet_cycles,4
tenon_ogw,bench_slot_ratio,0.8766
tenon_ogw,cell_area_um2,17210.2
tenon_ogw,core_area_um2,49380.7
tenon_ogw,die_area_um2,51358.9
tenon_ogw,power_mw,132.253
tenon_ogw,synth_cells,98963
tenon_ogw,wire_length_um,1.04355e+06

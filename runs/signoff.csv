name,figure,value
lulo_sce,bench_tile_cycles,17669
lulo_sce,cell_area_um2,7802.46
lulo_sce,core_area_um2,27279.5
lulo_sce,die_area_um2,28745.4
lulo_sce,excepted_endpoints,5888
lulo_sce,exceptions,22
lulo_sce,hold_slack_ns,0.004078
lulo_sce,max_delays_ns,0.943
lulo_sce,period_ns,0.943
lulo_sce,power_mw,79.7091
lulo_sce,setup_slack_ns,0.001554
lulo_sce,synth_cells,56792
lulo_sce,timed_endpoints,25811
lulo_sce,wire_length_um,299882

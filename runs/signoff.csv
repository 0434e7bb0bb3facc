name,figure,value
vdsp_cluster,bench_gram_cycles,319
vdsp_cluster,bench_mf_cycles,664
vdsp_cluster,cell_area_um2,3853.42
vdsp_cluster,core_area_um2,142801
vdsp_cluster,die_area_um2,146094
vdsp_cluster,excepted_endpoints,0
vdsp_cluster,exceptions,1
vdsp_cluster,hold_slack_ns,0.008197
vdsp_cluster,period_ns,0.9042
vdsp_cluster,power_mw,176.21
vdsp_cluster,setup_slack_ns,0.040937
vdsp_cluster,synth_cells,14802
vdsp_cluster,timed_endpoints,37855
vdsp_cluster,wire_length_um,451225
vdsp_cluster_eco,bench_gram_cycles,319
vdsp_cluster_eco,bench_mf_cycles,664
vdsp_cluster_eco,cell_area_um2,3853.42
vdsp_cluster_eco,core_area_um2,142801
vdsp_cluster_eco,die_area_um2,146094
vdsp_cluster_eco,excepted_endpoints,0
vdsp_cluster_eco,exceptions,1
vdsp_cluster_eco,hold_slack_ns,0.008197
vdsp_cluster_eco,period_ns,0.9042
vdsp_cluster_eco,power_mw,175.051
vdsp_cluster_eco,setup_slack_ns,0.020533
vdsp_cluster_eco,synth_cells,14802
vdsp_cluster_eco,timed_endpoints,37855
vdsp_cluster_eco,wire_length_um,451225
vdsp_cluster_fast,bench_gram_cycles,319
vdsp_cluster_fast,bench_mf_cycles,664
vdsp_cluster_fast,cell_area_um2,3835.46
vdsp_cluster_fast,core_area_um2,142801
vdsp_cluster_fast,die_area_um2,146094
vdsp_cluster_fast,excepted_endpoints,0
vdsp_cluster_fast,exceptions,1
vdsp_cluster_fast,hold_slack_ns,0.005713
vdsp_cluster_fast,period_ns,0.8138
vdsp_cluster_fast,power_mw,190.538
vdsp_cluster_fast,setup_slack_ns,0.044291
vdsp_cluster_fast,synth_cells,14926
vdsp_cluster_fast,timed_endpoints,37855
vdsp_cluster_fast,wire_length_um,459710
vdsp_cluster_fast_eco,bench_gram_cycles,319
vdsp_cluster_fast_eco,bench_mf_cycles,664
vdsp_cluster_fast_eco,cell_area_um2,3835.46
vdsp_cluster_fast_eco,core_area_um2,142801
vdsp_cluster_fast_eco,die_area_um2,146094
vdsp_cluster_fast_eco,excepted_endpoints,0
vdsp_cluster_fast_eco,exceptions,1
vdsp_cluster_fast_eco,hold_slack_ns,0.005713
vdsp_cluster_fast_eco,period_ns,0.8138
vdsp_cluster_fast_eco,power_mw,189.214
vdsp_cluster_fast_eco,setup_slack_ns,0.020498
vdsp_cluster_fast_eco,synth_cells,14926
vdsp_cluster_fast_eco,timed_endpoints,37855
vdsp_cluster_fast_eco,wire_length_um,459710
vdsp_tile,bench_gram_cycles,319
vdsp_tile,bench_mf_cycles,664
vdsp_tile,cell_area_um2,3575.74
vdsp_tile,core_area_um2,5727.4
vdsp_tile,die_area_um2,6059.01
vdsp_tile,excepted_endpoints,0
vdsp_tile,exceptions,1
vdsp_tile,hold_slack_ns,0.008302
vdsp_tile,period_ns,0.9042
vdsp_tile,power_mw,6.33998
vdsp_tile,setup_slack_ns,0.015534
vdsp_tile,synth_cells,18952
vdsp_tile,timed_endpoints,21555
vdsp_tile,wire_length_um,98913.2
vdsp_tile_eco,bench_gram_cycles,319
vdsp_tile_eco,bench_mf_cycles,664
vdsp_tile_eco,cell_area_um2,3575.74
vdsp_tile_eco,core_area_um2,5727.4
vdsp_tile_eco,die_area_um2,6059.01
vdsp_tile_eco,excepted_endpoints,0
vdsp_tile_eco,exceptions,1
vdsp_tile_eco,hold_slack_ns,0.008471
vdsp_tile_eco,period_ns,0.9042
vdsp_tile_eco,power_mw,6.26824
vdsp_tile_eco,setup_slack_ns,0.012823
vdsp_tile_eco,synth_cells,18952
vdsp_tile_eco,timed_endpoints,21555
vdsp_tile_eco,wire_length_um,98913.2
vdsp_tile_fast,bench_gram_cycles,319
vdsp_tile_fast,bench_mf_cycles,664
vdsp_tile_fast,cell_area_um2,3600.4
vdsp_tile_fast,core_area_um2,5727.4
vdsp_tile_fast,die_area_um2,6059.01
vdsp_tile_fast,excepted_endpoints,0
vdsp_tile_fast,exceptions,1
vdsp_tile_fast,hold_slack_ns,0.004969
vdsp_tile_fast,period_ns,0.8138
vdsp_tile_fast,power_mw,7.01427
vdsp_tile_fast,setup_slack_ns,0.026788
vdsp_tile_fast,synth_cells,19424
vdsp_tile_fast,timed_endpoints,21555
vdsp_tile_fast,wire_length_um,96297
vdsp_tile_fast_eco,bench_gram_cycles,319
vdsp_tile_fast_eco,bench_mf_cycles,664
vdsp_tile_fast_eco,cell_area_um2,3600.4
vdsp_tile_fast_eco,core_area_um2,5727.4
vdsp_tile_fast_eco,die_area_um2,6059.01
vdsp_tile_fast_eco,excepted_endpoints,0
vdsp_tile_fast_eco,exceptions,1
vdsp_tile_fast_eco,hold_slack_ns,0.00469
vdsp_tile_fast_eco,period_ns,0.8138
vdsp_tile_fast_eco,power_mw,6.93341
vdsp_tile_fast_eco,setup_slack_ns,0.01836
vdsp_tile_fast_eco,synth_cells,19424
vdsp_tile_fast_eco,timed_endpoints,21555
vdsp_tile_fast_eco,wire_length_um,96297

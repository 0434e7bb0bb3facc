name,figure,value
vdsp_cluster,bench_gram_cycles,319
vdsp_cluster,bench_mf_cycles,664
vdsp_cluster,cell_area_um2,3716.94
vdsp_cluster,core_area_um2,142801
vdsp_cluster,die_area_um2,146094
vdsp_cluster,excepted_endpoints,0
vdsp_cluster,exceptions,1
vdsp_cluster,hold_slack_ns,0.002453
vdsp_cluster,period_ns,0.9042
vdsp_cluster,power_mw,205.048
vdsp_cluster,setup_slack_ns,0.07751
vdsp_cluster,synth_cells,14830
vdsp_cluster,timed_endpoints,37855
vdsp_cluster,wire_length_um,448519
vdsp_cluster_eco,bench_gram_cycles,319
vdsp_cluster_eco,bench_mf_cycles,664
vdsp_cluster_eco,cell_area_um2,3716.94
vdsp_cluster_eco,core_area_um2,142801
vdsp_cluster_eco,die_area_um2,146094
vdsp_cluster_eco,excepted_endpoints,0
vdsp_cluster_eco,exceptions,1
vdsp_cluster_eco,hold_slack_ns,0.002453
vdsp_cluster_eco,period_ns,0.9042
vdsp_cluster_eco,power_mw,203.924
vdsp_cluster_eco,setup_slack_ns,0.020366
vdsp_cluster_eco,synth_cells,14830
vdsp_cluster_eco,timed_endpoints,37855
vdsp_cluster_eco,wire_length_um,448519
vdsp_cluster_fast,bench_gram_cycles,319
vdsp_cluster_fast,bench_mf_cycles,664
vdsp_cluster_fast,cell_area_um2,3760.58
vdsp_cluster_fast,core_area_um2,142801
vdsp_cluster_fast,die_area_um2,146094
vdsp_cluster_fast,excepted_endpoints,0
vdsp_cluster_fast,exceptions,1
vdsp_cluster_fast,hold_slack_ns,0.007167
vdsp_cluster_fast,period_ns,0.8138
vdsp_cluster_fast,power_mw,192.245
vdsp_cluster_fast,setup_slack_ns,0.028093
vdsp_cluster_fast,synth_cells,14941
vdsp_cluster_fast,timed_endpoints,37855
vdsp_cluster_fast,wire_length_um,458777
vdsp_cluster_fast_eco,bench_gram_cycles,319
vdsp_cluster_fast_eco,bench_mf_cycles,664
vdsp_cluster_fast_eco,cell_area_um2,3760.58
vdsp_cluster_fast_eco,core_area_um2,142801
vdsp_cluster_fast_eco,die_area_um2,146094
vdsp_cluster_fast_eco,excepted_endpoints,0
vdsp_cluster_fast_eco,exceptions,1
vdsp_cluster_fast_eco,hold_slack_ns,0.007167
vdsp_cluster_fast_eco,period_ns,0.8138
vdsp_cluster_fast_eco,power_mw,191.277
vdsp_cluster_fast_eco,setup_slack_ns,0.016337
vdsp_cluster_fast_eco,synth_cells,14941
vdsp_cluster_fast_eco,timed_endpoints,37855
vdsp_cluster_fast_eco,wire_length_um,458777
vdsp_cluster_fast_saturation,bench_gram_cycles,319
vdsp_cluster_fast_saturation,bench_mf_cycles,664
vdsp_cluster_fast_saturation,cell_area_um2,3760.58
vdsp_cluster_fast_saturation,core_area_um2,142801
vdsp_cluster_fast_saturation,die_area_um2,146094
vdsp_cluster_fast_saturation,excepted_endpoints,0
vdsp_cluster_fast_saturation,exceptions,1
vdsp_cluster_fast_saturation,hold_slack_ns,0.007188
vdsp_cluster_fast_saturation,period_ns,0.8138
vdsp_cluster_fast_saturation,power_mw,191.286
vdsp_cluster_fast_saturation,setup_slack_ns,0.017734
vdsp_cluster_fast_saturation,synth_cells,14981
vdsp_cluster_fast_saturation,timed_endpoints,37855
vdsp_cluster_fast_saturation,wire_length_um,461235
vdsp_cluster_saturation,bench_gram_cycles,319
vdsp_cluster_saturation,bench_mf_cycles,664
vdsp_cluster_saturation,cell_area_um2,3753.4
vdsp_cluster_saturation,core_area_um2,142801
vdsp_cluster_saturation,die_area_um2,146094
vdsp_cluster_saturation,excepted_endpoints,0
vdsp_cluster_saturation,exceptions,1
vdsp_cluster_saturation,hold_slack_ns,0.005786
vdsp_cluster_saturation,period_ns,0.9042
vdsp_cluster_saturation,power_mw,174.439
vdsp_cluster_saturation,setup_slack_ns,0.011012
vdsp_cluster_saturation,synth_cells,14960
vdsp_cluster_saturation,timed_endpoints,37855
vdsp_cluster_saturation,wire_length_um,459659
vdsp_tile,bench_gram_cycles,319
vdsp_tile,bench_mf_cycles,664
vdsp_tile,cell_area_um2,3619.72
vdsp_tile,core_area_um2,5727.4
vdsp_tile,die_area_um2,6059.01
vdsp_tile,excepted_endpoints,0
vdsp_tile,exceptions,1
vdsp_tile,hold_slack_ns,0.009597
vdsp_tile,period_ns,0.9042
vdsp_tile,power_mw,7.9495
vdsp_tile,setup_slack_ns,0.018552
vdsp_tile,synth_cells,18921
vdsp_tile,timed_endpoints,21598
vdsp_tile,wire_length_um,97946.7
vdsp_tile_eco,bench_gram_cycles,319
vdsp_tile_eco,bench_mf_cycles,664
vdsp_tile_eco,cell_area_um2,3619.72
vdsp_tile_eco,core_area_um2,5727.4
vdsp_tile_eco,die_area_um2,6059.01
vdsp_tile_eco,excepted_endpoints,0
vdsp_tile_eco,exceptions,1
vdsp_tile_eco,hold_slack_ns,0.010222
vdsp_tile_eco,period_ns,0.9042
vdsp_tile_eco,power_mw,7.88002
vdsp_tile_eco,setup_slack_ns,0.015861
vdsp_tile_eco,synth_cells,18921
vdsp_tile_eco,timed_endpoints,21598
vdsp_tile_eco,wire_length_um,97946.7
vdsp_tile_fast,bench_gram_cycles,319
vdsp_tile_fast,bench_mf_cycles,664
vdsp_tile_fast,cell_area_um2,3650.72
vdsp_tile_fast,core_area_um2,5727.4
vdsp_tile_fast,die_area_um2,6059.01
vdsp_tile_fast,excepted_endpoints,0
vdsp_tile_fast,exceptions,1
vdsp_tile_fast,hold_slack_ns,0.009478
vdsp_tile_fast,period_ns,0.8138
vdsp_tile_fast,power_mw,7.11811
vdsp_tile_fast,setup_slack_ns,0.023092
vdsp_tile_fast,synth_cells,19424
vdsp_tile_fast,timed_endpoints,21555
vdsp_tile_fast,wire_length_um,96548.9
vdsp_tile_fast_eco,bench_gram_cycles,319
vdsp_tile_fast_eco,bench_mf_cycles,664
vdsp_tile_fast_eco,cell_area_um2,3650.72
vdsp_tile_fast_eco,core_area_um2,5727.4
vdsp_tile_fast_eco,die_area_um2,6059.01
vdsp_tile_fast_eco,excepted_endpoints,0
vdsp_tile_fast_eco,exceptions,1
vdsp_tile_fast_eco,hold_slack_ns,0.009478
vdsp_tile_fast_eco,period_ns,0.8138
vdsp_tile_fast_eco,power_mw,7.05872
vdsp_tile_fast_eco,setup_slack_ns,0.018553
vdsp_tile_fast_eco,synth_cells,19424
vdsp_tile_fast_eco,timed_endpoints,21555
vdsp_tile_fast_eco,wire_length_um,96548.9

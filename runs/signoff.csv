name,figure,value
vdsp_cluster,bench_gram_cycles,319
vdsp_cluster,bench_mf_cycles,664
vdsp_cluster,cell_area_um2,3846.55
vdsp_cluster,core_area_um2,142801
vdsp_cluster,die_area_um2,146094
vdsp_cluster,excepted_endpoints,0
vdsp_cluster,exceptions,1
vdsp_cluster,hold_slack_ns,0.008331
vdsp_cluster,period_ns,0.9042
vdsp_cluster,power_mw,204.981
vdsp_cluster,setup_slack_ns,0.026838
vdsp_cluster,synth_cells,14898
vdsp_cluster,timed_endpoints,37871
vdsp_cluster,wire_length_um,454875
vdsp_cluster_eco,bench_gram_cycles,319
vdsp_cluster_eco,bench_mf_cycles,664
vdsp_cluster_eco,cell_area_um2,3846.55
vdsp_cluster_eco,core_area_um2,142801
vdsp_cluster_eco,die_area_um2,146094
vdsp_cluster_eco,excepted_endpoints,0
vdsp_cluster_eco,exceptions,1
vdsp_cluster_eco,hold_slack_ns,0.008356
vdsp_cluster_eco,period_ns,0.9042
vdsp_cluster_eco,power_mw,203.946
vdsp_cluster_eco,setup_slack_ns,0.021243
vdsp_cluster_eco,synth_cells,14898
vdsp_cluster_eco,timed_endpoints,37871
vdsp_cluster_eco,wire_length_um,454875
vdsp_cluster_fast,bench_gram_cycles,319
vdsp_cluster_fast,bench_mf_cycles,664
vdsp_cluster_fast,cell_area_um2,3717.51
vdsp_cluster_fast,core_area_um2,142801
vdsp_cluster_fast,die_area_um2,146094
vdsp_cluster_fast,excepted_endpoints,0
vdsp_cluster_fast,exceptions,1
vdsp_cluster_fast,hold_slack_ns,0.011486
vdsp_cluster_fast,period_ns,0.8138
vdsp_cluster_fast,power_mw,226.348
vdsp_cluster_fast,setup_slack_ns,0.008794
vdsp_cluster_fast,synth_cells,14923
vdsp_cluster_fast,timed_endpoints,37871
vdsp_cluster_fast,wire_length_um,443239
vdsp_cluster_fast_eco,bench_gram_cycles,319
vdsp_cluster_fast_eco,bench_mf_cycles,664
vdsp_cluster_fast_eco,cell_area_um2,3717.51
vdsp_cluster_fast_eco,core_area_um2,142801
vdsp_cluster_fast_eco,die_area_um2,146094
vdsp_cluster_fast_eco,excepted_endpoints,0
vdsp_cluster_fast_eco,exceptions,1
vdsp_cluster_fast_eco,hold_slack_ns,0.011486
vdsp_cluster_fast_eco,period_ns,0.8138
vdsp_cluster_fast_eco,power_mw,225.326
vdsp_cluster_fast_eco,setup_slack_ns,0.008794
vdsp_cluster_fast_eco,synth_cells,14923
vdsp_cluster_fast_eco,timed_endpoints,37871
vdsp_cluster_fast_eco,wire_length_um,443239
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
vdsp_tile_eco,cell_area_um2,3615.23
vdsp_tile_eco,core_area_um2,5727.4
vdsp_tile_eco,die_area_um2,6059.01
vdsp_tile_eco,excepted_endpoints,0
vdsp_tile_eco,exceptions,1
vdsp_tile_eco,hold_slack_ns,0.008588
vdsp_tile_eco,period_ns,0.9042
vdsp_tile_eco,power_mw,7.88646
vdsp_tile_eco,setup_slack_ns,0.011265
vdsp_tile_eco,synth_cells,18921
vdsp_tile_eco,timed_endpoints,21598
vdsp_tile_eco,wire_length_um,98369.8
vdsp_tile_fast,bench_gram_cycles,319
vdsp_tile_fast,bench_mf_cycles,664
vdsp_tile_fast,cell_area_um2,3685.78
vdsp_tile_fast,core_area_um2,5727.4
vdsp_tile_fast,die_area_um2,6059.01
vdsp_tile_fast,excepted_endpoints,0
vdsp_tile_fast,exceptions,1
vdsp_tile_fast,hold_slack_ns,0.008077
vdsp_tile_fast,period_ns,0.8138
vdsp_tile_fast,power_mw,9.03875
vdsp_tile_fast,setup_slack_ns,0.021281
vdsp_tile_fast,synth_cells,19492
vdsp_tile_fast,timed_endpoints,21598
vdsp_tile_fast,wire_length_um,98502.6
vdsp_tile_fast_eco,bench_gram_cycles,319
vdsp_tile_fast_eco,bench_mf_cycles,664
vdsp_tile_fast_eco,cell_area_um2,3685.78
vdsp_tile_fast_eco,core_area_um2,5727.4
vdsp_tile_fast_eco,die_area_um2,6059.01
vdsp_tile_fast_eco,excepted_endpoints,0
vdsp_tile_fast_eco,exceptions,1
vdsp_tile_fast_eco,hold_slack_ns,0.008077
vdsp_tile_fast_eco,period_ns,0.8138
vdsp_tile_fast_eco,power_mw,8.9763
vdsp_tile_fast_eco,setup_slack_ns,0.018063
vdsp_tile_fast_eco,synth_cells,19492
vdsp_tile_fast_eco,timed_endpoints,21598
vdsp_tile_fast_eco,wire_length_um,98502.6

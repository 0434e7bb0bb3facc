name,figure,value
vdsp_tile,bench_gram_cycles,546
vdsp_tile,cell_area_um2,2397.99
vdsp_tile,core_area_um2,3832.94
vdsp_tile,die_area_um2,4105.06
vdsp_tile,excepted_endpoints,0
vdsp_tile,exceptions,1
vdsp_tile,hold_slack_ns,0.008124
vdsp_tile,period_ns,0.9042
vdsp_tile,power_mw,6.1257
vdsp_tile,setup_slack_ns,0.022036
vdsp_tile,synth_cells,12591
vdsp_tile,timed_endpoints,15042
vdsp_tile,wire_length_um,59399.8

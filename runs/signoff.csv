name,figure,value
fjf_tile,bench_event_cycles,399
fjf_tile,bench_nostall_event_cycles,324
fjf_tile,cell_area_um2,3182.17
fjf_tile,core_area_um2,5634
fjf_tile,die_area_um2,5962.93
fjf_tile,excepted_endpoints,0
fjf_tile,exceptions,2
fjf_tile,hold_slack_ns,0.010618
fjf_tile,period_ns,0.8889
fjf_tile,power_mw,4.73111
fjf_tile,setup_slack_ns,0.07317
fjf_tile,synth_cells,18001
fjf_tile,timed_endpoints,12422
fjf_tile,wire_length_um,232514
fjf_tile_1g25,bench_event_cycles,399
fjf_tile_1g25,bench_nostall_event_cycles,324
fjf_tile_1g25,cell_area_um2,3182.17
fjf_tile_1g25,core_area_um2,5634
fjf_tile_1g25,die_area_um2,5962.93
fjf_tile_1g25,excepted_endpoints,0
fjf_tile_1g25,exceptions,2
fjf_tile_1g25,hold_slack_ns,0.011038
fjf_tile_1g25,period_ns,0.8
fjf_tile_1g25,power_mw,5.22254
fjf_tile_1g25,setup_slack_ns,0.015918
fjf_tile_1g25,synth_cells,18001
fjf_tile_1g25,timed_endpoints,12422
fjf_tile_1g25,wire_length_um,232514
pyramid_fjf,bench_event_cycles,399
pyramid_fjf,bench_nostall_event_cycles,324
pyramid_fjf,cell_area_um2,3883.11
pyramid_fjf,core_area_um2,101617
pyramid_fjf,die_area_um2,103007
pyramid_fjf,excepted_endpoints,0
pyramid_fjf,exceptions,2
pyramid_fjf,hold_slack_ns,0.006116
pyramid_fjf,period_ns,0.8889
pyramid_fjf,power_mw,65.2798
pyramid_fjf,setup_slack_ns,0.039182
pyramid_fjf,synth_cells,16248
pyramid_fjf,timed_endpoints,25300
pyramid_fjf,wire_length_um,571098
pyramid_fjf_1g25,bench_event_cycles,399
pyramid_fjf_1g25,bench_nostall_event_cycles,324
pyramid_fjf_1g25,cell_area_um2,3883.11
pyramid_fjf_1g25,core_area_um2,101617
pyramid_fjf_1g25,die_area_um2,103007
pyramid_fjf_1g25,excepted_endpoints,0
pyramid_fjf_1g25,exceptions,2
pyramid_fjf_1g25,hold_slack_ns,0.006116
pyramid_fjf_1g25,period_ns,0.8
pyramid_fjf_1g25,power_mw,72.0439
pyramid_fjf_1g25,setup_slack_ns,0.013747
pyramid_fjf_1g25,synth_cells,16248
pyramid_fjf_1g25,timed_endpoints,25300
pyramid_fjf_1g25,wire_length_um,571098
pyramid_fjf_1g25_eco,bench_event_cycles,399
pyramid_fjf_1g25_eco,bench_nostall_event_cycles,324
pyramid_fjf_1g25_eco,cell_area_um2,3883.11
pyramid_fjf_1g25_eco,core_area_um2,101617
pyramid_fjf_1g25_eco,die_area_um2,103007
pyramid_fjf_1g25_eco,excepted_endpoints,0
pyramid_fjf_1g25_eco,exceptions,2
pyramid_fjf_1g25_eco,hold_slack_ns,0.006116
pyramid_fjf_1g25_eco,period_ns,0.8
pyramid_fjf_1g25_eco,power_mw,72.0441
pyramid_fjf_1g25_eco,setup_slack_ns,0.01513
pyramid_fjf_1g25_eco,synth_cells,16216
pyramid_fjf_1g25_eco,timed_endpoints,25306
pyramid_fjf_1g25_eco,wire_length_um,571294
pyramid_fjf_eco,bench_event_cycles,399
pyramid_fjf_eco,bench_nostall_event_cycles,324
pyramid_fjf_eco,cell_area_um2,3883.11
pyramid_fjf_eco,core_area_um2,101617
pyramid_fjf_eco,die_area_um2,103007
pyramid_fjf_eco,excepted_endpoints,0
pyramid_fjf_eco,exceptions,2
pyramid_fjf_eco,hold_slack_ns,0.006116
pyramid_fjf_eco,period_ns,0.8889
pyramid_fjf_eco,power_mw,65.28
pyramid_fjf_eco,setup_slack_ns,0.040992
pyramid_fjf_eco,synth_cells,16129
pyramid_fjf_eco,timed_endpoints,25306
pyramid_fjf_eco,wire_length_um,571295

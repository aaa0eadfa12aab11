name,figure,value
fjf_tile,bench_event_cycles,399
fjf_tile,bench_nostall_event_cycles,324
fjf_tile,cell_area_um2,3246.6
fjf_tile,core_area_um2,5634
fjf_tile,die_area_um2,5962.93
fjf_tile,excepted_endpoints,0
fjf_tile,exceptions,2
fjf_tile,hold_slack_ns,0.012358
fjf_tile,period_ns,0.8889
fjf_tile,power_mw,10.3551
fjf_tile,setup_slack_ns,0.060004
fjf_tile,synth_cells,18005
fjf_tile,timed_endpoints,12418
fjf_tile,wire_length_um,215779

name,figure,value
vdec,bench_vertex_cycles,288
vdec,cell_area_um2,5272.68
vdec,core_area_um2,22340.6
vdec,die_area_um2,22340.6
vdec,excepted_endpoints,544
vdec,exceptions,14
vdec,hold_slack_ns,0.005053
vdec,max_delays_ns,11
vdec,period_ns,1
vdec,power_mw,48.8385
vdec,setup_slack_ns,0.139964
vdec,synth_cells,29908
vdec,timed_endpoints,25088
vdec,wire_length_um,270130

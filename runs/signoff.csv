name,figure,value
vdec,bench_vertex_cycles,288
vdec,cell_area_um2,5198.19
vdec,core_area_um2,22340.6
vdec,die_area_um2,22340.6
vdec,excepted_endpoints,544
vdec,exceptions,14
vdec,hold_slack_ns,0.00285
vdec,max_delays_ns,11
vdec,period_ns,1
vdec,power_mw,35.5303
vdec,setup_slack_ns,0.096584
vdec,synth_cells,27996
vdec,timed_endpoints,25104
vdec,wire_length_um,263351

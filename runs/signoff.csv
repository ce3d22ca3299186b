name,figure,value
vdec,bench_vertex_cycles,288
vdec,cell_area_um2,5182.52
vdec,core_area_um2,22241.8
vdec,die_area_um2,22340.6
vdec,excepted_endpoints,544
vdec,exceptions,14
vdec,hold_slack_ns,0.001254
vdec,max_delays_ns,11
vdec,period_ns,1
vdec,power_mw,35.48
vdec,setup_slack_ns,0.115465
vdec,synth_cells,27996
vdec,timed_endpoints,25104
vdec,wire_length_um,272102

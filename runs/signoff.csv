name,figure,value
vdec,bench_vertex_cycles,288
vdec,cell_area_um2,5690.03
vdec,core_area_um2,22340.6
vdec,die_area_um2,22340.6
vdec,excepted_endpoints,544
vdec,exceptions,14
vdec,hold_slack_ns,0.005711
vdec,max_delays_ns,11
vdec,period_ns,1
vdec,power_mw,48.6141
vdec,setup_slack_ns,0.157954
vdec,synth_cells,33063
vdec,timed_endpoints,24984
vdec,wire_length_um,237508

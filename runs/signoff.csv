name,figure,value
vdec,bench_vertex_cycles,288
vdec,cell_area_um2,5340.3
vdec,core_area_um2,19381.2
vdec,die_area_um2,19473.5
vdec,excepted_endpoints,608
vdec,exceptions,14
vdec,hold_slack_ns,0.008015
vdec,max_delays_ns,11
vdec,period_ns,1
vdec,power_mw,35.2891
vdec,setup_slack_ns,0.184715
vdec,synth_cells,29501
vdec,timed_endpoints,25172
vdec,wire_length_um,283758
vdec_1200,bench_vertex_cycles,288
vdec_1200,cell_area_um2,5340.3
vdec_1200,core_area_um2,19381.2
vdec_1200,die_area_um2,19473.5
vdec_1200,excepted_endpoints,608
vdec_1200,exceptions,14
vdec_1200,hold_slack_ns,0.008015
vdec_1200,max_delays_ns,10.833
vdec_1200,period_ns,0.833
vdec_1200,power_mw,42.1234
vdec_1200,setup_slack_ns,0.017715
vdec_1200,synth_cells,29501
vdec_1200,timed_endpoints,25172
vdec_1200,wire_length_um,283758
vdec_eco,bench_vertex_cycles,288
vdec_eco,cell_area_um2,5338.93
vdec_eco,core_area_um2,22241.8
vdec_eco,die_area_um2,22340.6
vdec_eco,excepted_endpoints,608
vdec_eco,exceptions,14
vdec_eco,hold_slack_ns,0.008408
vdec_eco,max_delays_ns,11
vdec_eco,period_ns,1
vdec_eco,power_mw,35.4699
vdec_eco,setup_slack_ns,0.127713
vdec_eco,synth_cells,29071
vdec_eco,timed_endpoints,25196
vdec_eco,wire_length_um,277861
vdec_eco_1200,bench_vertex_cycles,288
vdec_eco_1200,cell_area_um2,5338.93
vdec_eco_1200,core_area_um2,22241.8
vdec_eco_1200,die_area_um2,22340.6
vdec_eco_1200,excepted_endpoints,608
vdec_eco_1200,exceptions,14
vdec_eco_1200,hold_slack_ns,0.008408
vdec_eco_1200,max_delays_ns,10.833
vdec_eco_1200,period_ns,0.833
vdec_eco_1200,power_mw,42.3324
vdec_eco_1200,setup_slack_ns,0.044214
vdec_eco_1200,synth_cells,29071
vdec_eco_1200,timed_endpoints,25196
vdec_eco_1200,wire_length_um,277861
vdec_small,bench_vertex_cycles,288
vdec_small,cell_area_um2,5334.98
vdec_small,core_area_um2,16717.4
vdec_small,die_area_um2,16803.2
vdec_small,excepted_endpoints,608
vdec_small,exceptions,14
vdec_small,hold_slack_ns,0.00884
vdec_small,max_delays_ns,11
vdec_small,period_ns,1
vdec_small,power_mw,35.5362
vdec_small,setup_slack_ns,0.249023
vdec_small,synth_cells,28260
vdec_small,timed_endpoints,25108
vdec_small,wire_length_um,233904
vdec_small_1200,bench_vertex_cycles,288
vdec_small_1200,cell_area_um2,5334.98
vdec_small_1200,core_area_um2,16717.4
vdec_small_1200,die_area_um2,16803.2
vdec_small_1200,excepted_endpoints,608
vdec_small_1200,exceptions,14
vdec_small_1200,hold_slack_ns,0.00884
vdec_small_1200,max_delays_ns,10.833
vdec_small_1200,period_ns,0.833
vdec_small_1200,power_mw,42.4106
vdec_small_1200,setup_slack_ns,0.082023
vdec_small_1200,synth_cells,28260
vdec_small_1200,timed_endpoints,25108
vdec_small_1200,wire_length_um,233904

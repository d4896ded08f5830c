name,figure,value
acq_subcarrier,cell_area_um2,4396.93
acq_subcarrier,core_area_um2,11561.9
acq_subcarrier,die_area_um2,11680.8
acq_subcarrier,excepted_endpoints,8
acq_subcarrier,exceptions,8
acq_subcarrier,hold_slack_ns,0.008045
acq_subcarrier,max_delays_ns,0.941176
acq_subcarrier,period_ns,0.941176
acq_subcarrier,power_mw,52.0711
acq_subcarrier,setup_slack_ns,0.062767
acq_subcarrier,synth_cells,25674
acq_subcarrier,timed_endpoints,19364
acq_subcarrier,wire_length_um,146126
acq_subcarrier_1125,cell_area_um2,4396.93
acq_subcarrier_1125,core_area_um2,11561.9
acq_subcarrier_1125,die_area_um2,11680.8
acq_subcarrier_1125,excepted_endpoints,8
acq_subcarrier_1125,exceptions,8
acq_subcarrier_1125,hold_slack_ns,0.008045
acq_subcarrier_1125,max_delays_ns,0.888889
acq_subcarrier_1125,period_ns,0.888889
acq_subcarrier_1125,power_mw,55.1888
acq_subcarrier_1125,setup_slack_ns,0.01048
acq_subcarrier_1125,synth_cells,25674
acq_subcarrier_1125,timed_endpoints,19364
acq_subcarrier_1125,wire_length_um,146126
acq_subcarrier_b,cell_area_um2,4392.11
acq_subcarrier_b,core_area_um2,11564.3
acq_subcarrier_b,die_area_um2,11680.9
acq_subcarrier_b,excepted_endpoints,8
acq_subcarrier_b,exceptions,8
acq_subcarrier_b,hold_slack_ns,0.005352
acq_subcarrier_b,max_delays_ns,0.941176
acq_subcarrier_b,period_ns,0.941176
acq_subcarrier_b,power_mw,52.2818
acq_subcarrier_b,setup_slack_ns,0.025184
acq_subcarrier_b,synth_cells,25674
acq_subcarrier_b,timed_endpoints,19364
acq_subcarrier_b,wire_length_um,161931
furling_acq,bench_acquisition_cycles,2048
furling_acq,cell_area_um2,3736.12
furling_acq,core_area_um2,113411
furling_acq,die_area_um2,113931
furling_acq,excepted_endpoints,1212
furling_acq,exceptions,29
furling_acq,hold_slack_ns,0.010299
furling_acq,max_delays_ns,15.8824
furling_acq,period_ns,0.941176
furling_acq,power_mw,429.413
furling_acq,setup_slack_ns,0.111415
furling_acq,synth_cells,14596
furling_acq,timed_endpoints,26776
furling_acq,wire_length_um,269933
furling_acq_1125,bench_acquisition_cycles,2048
furling_acq_1125,cell_area_um2,3736.12
furling_acq_1125,core_area_um2,113411
furling_acq_1125,die_area_um2,113931
furling_acq_1125,excepted_endpoints,1212
furling_acq_1125,exceptions,29
furling_acq_1125,hold_slack_ns,0.010299
furling_acq_1125,max_delays_ns,15.7778
furling_acq_1125,period_ns,0.888889
furling_acq_1125,power_mw,454.823
furling_acq_1125,setup_slack_ns,0.059127
furling_acq_1125,synth_cells,14596
furling_acq_1125,timed_endpoints,26776
furling_acq_1125,wire_length_um,269933
furling_acq_b,bench_acquisition_cycles,2048
furling_acq_b,cell_area_um2,3659.49
furling_acq_b,core_area_um2,112622
furling_acq_b,die_area_um2,113196
furling_acq_b,excepted_endpoints,1212
furling_acq_b,exceptions,29
furling_acq_b,hold_slack_ns,0.00925
furling_acq_b,max_delays_ns,15.8824
furling_acq_b,period_ns,0.941176
furling_acq_b,power_mw,431.169
furling_acq_b,setup_slack_ns,0.073254
furling_acq_b,synth_cells,14684
furling_acq_b,timed_endpoints,26776
furling_acq_b,wire_length_um,286343
furling_acq_eco,bench_acquisition_cycles,2048
furling_acq_eco,cell_area_um2,3569.18
furling_acq_eco,core_area_um2,113411
furling_acq_eco,die_area_um2,113931
furling_acq_eco,excepted_endpoints,1340
furling_acq_eco,exceptions,29
furling_acq_eco,hold_slack_ns,0.008827
furling_acq_eco,max_delays_ns,15.8824
furling_acq_eco,period_ns,0.941176
furling_acq_eco,power_mw,473.545
furling_acq_eco,setup_slack_ns,0.066003
furling_acq_eco,synth_cells,14458
furling_acq_eco,timed_endpoints,26740
furling_acq_eco,wire_length_um,265708

name,figure,value
acq_subcarrier,cell_area_um2,4318.57
acq_subcarrier,core_area_um2,11561.9
acq_subcarrier,die_area_um2,11680.8
acq_subcarrier,excepted_endpoints,8
acq_subcarrier,exceptions,8
acq_subcarrier,hold_slack_ns,0.009071
acq_subcarrier,max_delays_ns,0.941176
acq_subcarrier,period_ns,0.941176
acq_subcarrier,power_mw,56.9405
acq_subcarrier,setup_slack_ns,0.033976
acq_subcarrier,synth_cells,25682
acq_subcarrier,timed_endpoints,19344
acq_subcarrier,wire_length_um,145212
furling_acq,bench_acquisition_cycles,2048
furling_acq,cell_area_um2,3569.18
furling_acq,core_area_um2,113411
furling_acq,die_area_um2,113931
furling_acq,excepted_endpoints,1336
furling_acq,exceptions,29
furling_acq,hold_slack_ns,0.008821
furling_acq,max_delays_ns,15.8824
furling_acq,period_ns,0.941176
furling_acq,power_mw,473.545
furling_acq,setup_slack_ns,0.066003
furling_acq,synth_cells,14591
furling_acq,timed_endpoints,26737
furling_acq,wire_length_um,265401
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

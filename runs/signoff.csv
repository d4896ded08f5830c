name,figure,value
acq_subcarrier,cell_area_um2,4274.71
acq_subcarrier,core_area_um2,11910.6
acq_subcarrier,die_area_um2,12031.2
acq_subcarrier,excepted_endpoints,8
acq_subcarrier,exceptions,8
acq_subcarrier,hold_slack_ns,0.009781
acq_subcarrier,max_delays_ns,0.941176
acq_subcarrier,period_ns,0.941176
acq_subcarrier,power_mw,56.8786
acq_subcarrier,setup_slack_ns,0.03121
acq_subcarrier,synth_cells,25682
acq_subcarrier,timed_endpoints,19344
acq_subcarrier,wire_length_um,145006

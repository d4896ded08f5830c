name,figure,value
acq_subcarrier,cell_area_um2,4267.92
acq_subcarrier,core_area_um2,11490.8
acq_subcarrier,die_area_um2,11609.3
acq_subcarrier,excepted_endpoints,8
acq_subcarrier,exceptions,8
acq_subcarrier,hold_slack_ns,0.008361
acq_subcarrier,max_delays_ns,0.941176
acq_subcarrier,period_ns,0.941176
acq_subcarrier,power_mw,56.9055
acq_subcarrier,setup_slack_ns,0.033425
acq_subcarrier,synth_cells,25682
acq_subcarrier,timed_endpoints,19344
acq_subcarrier,wire_length_um,144573

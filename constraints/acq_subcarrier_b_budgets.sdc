# ------------------------------------------------------------------------------
# acq_subcarrier_b_budgets.sdc
# Partition port budgets of outline B that carry a top-level wire, read after
# the partition's constraints, whose budgets of the same ports they replace
# ------------------------------------------------------------------------------

# Read in both modes: in shift these ports keep their functional budgets, as
# in the base. Times in ps. The base's budgets hold 220 for the repeated wire across up to
# three partitions, derived for 3 x 88.29 + 4 x 8.15 = 297 um. Outline B's
# partitions are 102.28 um wide, so the same crossing is 3 x 102.28 + 4 x 8.15
# = 339 um, and the same rate of 220 / 297 ps/um gives 251 (specification,
# section on outline B). The hold budgets hold no wire and stand.

# Configuration: 50 clock to output of the spine register, 251 for the wire,
# 100 for the skew window between the two ends.
set_input_delay {*}$outside -max 401 [get_ports {cfg_window_start[*]}]
set_input_delay {*}$outside -min -85 [get_ports {cfg_window_start[*]}]

# Report: 251 for the wire, 25 setup of the transport register, 100 for the
# skew window.
set_output_delay {*}$outside -max 376 [get_ports {rpt_valid rpt_delay[*] rpt_phase[*] rpt_metric[*]}]
set_output_delay {*}$outside -min -95 [get_ports {rpt_valid rpt_delay[*] rpt_phase[*] rpt_metric[*]}]

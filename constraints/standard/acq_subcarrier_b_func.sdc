# ------------------------------------------------------------------------------
# acq_subcarrier_b_func.sdc
# Partition of outline B, functional mode, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/acq_subcarrier_func.sdc
source constraints/acq_subcarrier_b_budgets.sdc

# In functional mode the scan outputs keep the report ports' budgets, as in
# the base.
set_output_delay {*}$outside -max 376 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -95 [get_ports {scan_out[*]}]

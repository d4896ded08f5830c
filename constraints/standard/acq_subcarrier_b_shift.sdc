# ------------------------------------------------------------------------------
# acq_subcarrier_b_shift.sdc
# Partition of outline B, scan shift, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/acq_subcarrier_shift.sdc
source constraints/acq_subcarrier_b_budgets.sdc

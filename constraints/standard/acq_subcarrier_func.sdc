# ------------------------------------------------------------------------------
# acq_subcarrier_func.sdc
# Partition, functional mode, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/acq_subcarrier_func.sdc

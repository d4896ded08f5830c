# ------------------------------------------------------------------------------
# acq_subcarrier_func.sdc
# Partition, functional mode, 1,125 MHz grade
# ------------------------------------------------------------------------------

source constraints/fast/clock_period.sdc
source constraints/acq_subcarrier_func.sdc

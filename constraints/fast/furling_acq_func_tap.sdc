# ------------------------------------------------------------------------------
# furling_acq_func_tap.sdc
# Top level, func with tap budgets, 1,125 MHz grade
# ------------------------------------------------------------------------------

source constraints/fast/clock_period.sdc
source constraints/furling_acq_func_tap.sdc

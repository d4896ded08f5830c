# ------------------------------------------------------------------------------
# furling_acq_func_tap.sdc
# Functional mode with port budgets from the feedback tap
# ------------------------------------------------------------------------------

# Times in ps. Flat timing only: the sign-off reads every port delay against
# the mean register arrival, so a second delay from the tap, which stands a
# few ps after the mean, reads there as a budget missed on one side.

source constraints/furling_acq_func.sdc

# ==============================================================================
# North and south ports from the tap
# ==============================================================================

# The PLL aligns its feedback pin with ref_clk, which the neighbours also
# use, so each budget is counted from the tap as well. The worse of the two
# references binds on each side.
set feedback_tap [get_pins u_pll/fb_clk]
set_input_delay  -clock core_clk -reference_pin $feedback_tap -max 376 -add_delay $subcarrier_inputs
set_input_delay  -clock core_clk -reference_pin $feedback_tap -min 0   -add_delay $subcarrier_inputs
set_output_delay -clock core_clk -reference_pin $feedback_tap -max 424 -add_delay $result_outputs
set_output_delay -clock core_clk -reference_pin $feedback_tap -min 0   -add_delay $result_outputs

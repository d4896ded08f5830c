# ------------------------------------------------------------------------------
# furling_acq_func.sdc
# Top-level constraints, functional mode with the PLL
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ==============================================================================
# ref_clk
# ==============================================================================

# ref_clk clocks only the PLL reference pin and the PLL's lock detector.
# The period comes from the speed grade's clock_period.sdc, read first. The
# PLL multiplies by one, so core_clk and the forwarded clocks take it too.
create_clock -name ref_clk -period $core_period [get_ports ref_clk]

# ==============================================================================
# core_clk
# ==============================================================================

# The PLL runs at the reference frequency and holds its feedback pin in phase
# with its reference pin. The timer has no PLL clock, so core_clk is a clock
# generated on the PLL output with the latency that the timer traces through
# the PLL view. No source latency is stated, because the port budgets count
# from the mean clock arrival at the registers, which the feedback tap is
# built to match, and that is where the PLL puts the reference edge.
create_generated_clock -name core_clk -source [get_pins u_pll/ref_clk] -divide_by 1 \
    [get_pins u_pll/clk_out]

# ==============================================================================
# Forwarded clocks
# ==============================================================================

# The neighbours use these clocks in bypass alone. In this mode their gates
# are held closed by an enable that the timer treats as a register, so the
# clocks are defined for the port limits and time no port here.
foreach lane {0 1 2 3 4 5 6 7} {
    create_generated_clock -name north_sc${lane}_clk_out -source [get_pins u_pll/clk_out] \
        -master_clock core_clk -divide_by 1 [get_ports north_sc${lane}_clk_out]
}
create_generated_clock -name south_clk_out -source [get_pins u_pll/clk_out] \
    -master_clock core_clk -divide_by 1 [get_ports south_clk_out]

# ==============================================================================
# Mode controls
# ==============================================================================

# The PLL output is selected, and the scan controls and scan_clk are held
# off, so the scan flops take their functional data.
set_case_analysis 0 [get_ports pll_bypass]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

source constraints/furling_acq_operation.sdc

# ==============================================================================
# Subcarrier inputs (north edge)
# ==============================================================================

# The budgets count from the mean clock arrival at the port registers, as the
# limits define them. The flat timing run counts them from the feedback tap
# as well, with furling_acq_func_tap.sdc.
set subcarrier_inputs [get_ports {north_sc*_data[*] north_sc*_valid north_sc*_sof}]
set_input_delay {*}$core_outside -max 376 $subcarrier_inputs
set_input_delay {*}$core_outside -min 0   $subcarrier_inputs

# ==============================================================================
# Results (south edge)
# ==============================================================================

set result_outputs [get_ports {south_valid south_dispersion[*] south_freq_offset[*] south_deskew[*] \
    south_status[*]}]
set_output_delay {*}$core_outside -max 424 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# ==============================================================================
# PLL lock
# ==============================================================================

# lock leaves the lock detector on the reference clock before the loop has
# settled, so it is asynchronous to core_clk. It is the only path from ref_clk
# and joins core_rst_n into the reset synchronizers, so it keeps the same
# bound of two core_clk periods and no removal check.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

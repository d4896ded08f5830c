# ------------------------------------------------------------------------------
# furling_acq_func.sdc
# Top-level constraints, functional mode with the PLL
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ==============================================================================
# ref_clk
# ==============================================================================

# ref_clk clocks only the PLL reference pin and the PLL's lock detector.
create_clock -name ref_clk -period 941.176 [get_ports ref_clk]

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
# PLL lock
# ==============================================================================

# lock leaves the lock detector on the reference clock before the loop has
# settled, so it is asynchronous to core_clk. It is the only path from ref_clk
# and joins core_rst_n into the reset synchronizers, so it keeps the same
# bound of two core_clk periods and no removal check.
set_max_delay 1882.352 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# furling_acq_bypass.sdc
# Top-level constraints, PLL bypass mode
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ==============================================================================
# core_clk
# ==============================================================================

create_clock -name core_clk -period 941.176 [get_ports ref_clk]

# ==============================================================================
# Mode controls
# ==============================================================================

# The reference clock drives the core tree directly, and the scan controls
# and scan_clk are held off, so the scan flops take their functional data.
# With pll_bypass high the PLL's lock plays no part in the core reset.
set_case_analysis 1 [get_ports pll_bypass]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

source constraints/furling_acq_operation.sdc

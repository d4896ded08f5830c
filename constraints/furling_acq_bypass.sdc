# ------------------------------------------------------------------------------
# furling_acq_bypass.sdc
# Top-level constraints, PLL bypass mode
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ==============================================================================
# core_clk
# ==============================================================================

# The period comes from the speed grade's clock_period.sdc, read first.
create_clock -name core_clk -period $core_period [get_ports ref_clk]

# ==============================================================================
# Forwarded clocks
# ==============================================================================

# The tree insertion is not removed in this mode, so the neighbours take
# these clocks for their boundary registers. Each lane's clock branches from
# its partition's drop and the results' clock from the spine's tree.
foreach lane {0 1 2 3 4 5 6 7} {
    create_generated_clock -name north_sc${lane}_clk_out -source [get_ports ref_clk] \
        -master_clock core_clk -divide_by 1 [get_ports north_sc${lane}_clk_out]
}
create_generated_clock -name south_clk_out -source [get_ports ref_clk] \
    -master_clock core_clk -divide_by 1 [get_ports south_clk_out]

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

# ==============================================================================
# Subcarrier inputs (north edge)
# ==============================================================================

# The demultiplexer launches each lane on that lane's clock, so the budgets
# count from the clock's edge at its pin.
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_inputs [get_ports "north_sc${lane}_data\[*\] north_sc${lane}_valid north_sc${lane}_sof"]
    set_input_delay -clock north_sc${lane}_clk_out -max 376 $lane_inputs
    set_input_delay -clock north_sc${lane}_clk_out -min 0   $lane_inputs
}

# ==============================================================================
# Results (south edge)
# ==============================================================================

# The equalizer captures the results on south_clk_out.
set result_outputs [get_ports {south_valid south_dispersion[*] south_freq_offset[*] south_deskew[*] \
    south_status[*]}]
set_output_delay -clock south_clk_out -max 424 $result_outputs
set_output_delay -clock south_clk_out -min 0   $result_outputs

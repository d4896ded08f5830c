# ------------------------------------------------------------------------------
# furling_acq_shift.sdc
# Top-level constraints, scan shift mode
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ==============================================================================
# scan_clk
# ==============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ==============================================================================
# Forwarded clocks
# ==============================================================================

# scan_mode holds their gates closed, so the ports stay low through shift.
foreach lane {0 1 2 3 4 5 6 7} {
    create_generated_clock -name north_sc${lane}_clk_out -source [get_ports scan_clk] \
        -master_clock scan_clk -divide_by 1 [get_ports north_sc${lane}_clk_out]
}
create_generated_clock -name south_clk_out -source [get_ports scan_clk] \
    -master_clock scan_clk -divide_by 1 [get_ports south_clk_out]

# ==============================================================================
# All clocks
# ==============================================================================

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ==============================================================================
# Mode controls
# ==============================================================================

# scan_mode selects scan_clk into the core and register trees and holds the
# synchronized resets inactive, and scan_en selects the scan data of every
# flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds pll_bypass high and ref_clk and reg_clk low through
# shift, so the PLL and its lock play no part in the core clock or reset.
set_case_analysis 1 [get_ports pll_bypass]
set_case_analysis 0 [get_ports ref_clk]
set_case_analysis 0 [get_ports reg_clk]

# ==============================================================================
# Port drive and load
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# ==============================================================================
# Scan chains (west edge)
# ==============================================================================

# The tester is given 3 ns of the 10 ns period on each side.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_outside -max 3000 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 3000 $scan_outputs
set_output_delay {*}$scan_outside -min 0    $scan_outputs

# ==============================================================================
# Functional ports
# ==============================================================================

# Idle during shift, but given the scan budget against scan_clk so that every
# flop pin and output stays constrained.
set functional_inputs  [get_ports {north_sc*_data[*] north_sc*_valid north_sc*_sof reg_req reg_write \
    reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {south_valid south_dispersion[*] south_freq_offset[*] south_deskew[*] \
    south_status[*] reg_ack reg_rdata[*]}]
set_input_delay  {*}$scan_outside -max 3000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ==============================================================================
# Resets
# ==============================================================================

# Both resets are asserted asynchronously and released through two-flop
# reset synchronizers, and scan_mode holds the synchronized resets inactive.
# They keep a bound of one scan_clk period and no removal check. The zero
# delays only give the timer a clock to check them against.
set_input_delay {*}$scan_outside 0 [get_ports {core_rst_n reg_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

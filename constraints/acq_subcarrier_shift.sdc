# ------------------------------------------------------------------------------
# acq_subcarrier_shift.sdc
# Partition constraints for scan shift
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ==============================================================================
# scan_clk
# ==============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# ==============================================================================
# Test controls
# ==============================================================================

# Shift holds scan_mode high, which also keeps the reset synchronizer's output
# inactive, so the chains are not cleared while they shift.
set_case_analysis 1 [get_ports scan_mode]

# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Port drive and load
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# ==============================================================================
# Scan chains
# ==============================================================================

# Setup: half the shift period for the top's wiring from the west edge across
# the strip. Hold: 69 for the largest lateness of these registers against the
# partition's mean with the derates, as in functional mode.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -69 [get_ports {scan_in[*]}]

# Setup: half the shift period back to the west edge. Hold: 15 for the top's
# port buffer at the fast corner, less 10 hold and 100 for the skew window.
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -95 [get_ports {scan_out[*]}]

# ==============================================================================
# Functional ports
# ==============================================================================

# Idle while shifting, but timed against scan_clk with their functional
# budgets so that every flop input and output stays constrained.
set subcarrier_inputs [get_ports {sc_data[*] sc_valid sc_sof}]
set_input_delay {*}$outside -max 497 $subcarrier_inputs
set_input_delay {*}$outside -min -69 $subcarrier_inputs

set config_inputs [get_ports {cfg_window_start[*]}]
set_input_delay {*}$outside -max 370 $config_inputs
set_input_delay {*}$outside -min -85 $config_inputs

set report_outputs [get_ports {rpt_valid rpt_delay[*] rpt_phase[*] rpt_metric[*]}]
set_output_delay {*}$outside -max 345 $report_outputs
set_output_delay {*}$outside -min -95 $report_outputs

# ==============================================================================
# Reset
# ==============================================================================

# rst_n reaches only the synchronizer, whose output scan_mode overrides here.
# It keeps a bound of one functional period and no removal check, as in
# functional mode.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# acq_subcarrier_func.sdc
# Partition constraints for functional and PLL bypass operation
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ==============================================================================
# core_clk
# ==============================================================================

# The period comes from the speed grade's clock_period.sdc, read first.
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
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

# Functional operation keeps scan_mode low, so the reset synchronizer drives the
# core reset and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low outside shift, so only the functional data pins of the scan
# flops are timed here. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Port drive and load
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ==============================================================================
# Subcarrier input (north edge)
# ==============================================================================

# Setup: the top's 376 plus 40 for its port buffer and the north channel wire,
# plus the later of two references. In func that is the feedback tap, before
# which these registers may be clocked by 50, plus 31 for the 5% derates on
# the top's part of the tap and register branches, which share no tree (the
# partition's own tree is derated here already). In bypass it is the lane's
# north clock, which is built 30 after the partition's latest register, itself
# at most 30 after their mean, so 60.
# Hold: the top's 0, less 50 for the largest lateness against the tap and 19
# for the derates on the top's part of both branches at FF.
set subcarrier_inputs [get_ports {sc_data[*] sc_valid sc_sof}]
set_input_delay {*}$outside -max 497 $subcarrier_inputs
set_input_delay {*}$outside -min -69 $subcarrier_inputs

# ==============================================================================
# Configuration (spine registers)
# ==============================================================================

# Setup: 50 clock to output of the spine register, 220 for the repeated wire
# across up to three partitions, 100 for the skew window between the two ends.
# Hold: 15 clock to output at the fast corner, less 100 for the skew window.
set config_inputs [get_ports {cfg_window_start[*]}]
set_input_delay {*}$outside -max 370 $config_inputs
set_input_delay {*}$outside -min -85 $config_inputs

# ==============================================================================
# Report (to the top's transport register)
# ==============================================================================

# Setup: 220 for the repeated wire across up to three partitions, 25 setup of
# the transport register, 100 for the skew window between the two ends.
# Hold: 15 for the top's port buffer at the fast corner, less 10 hold of the
# transport register and 100 for the skew window.
set report_outputs [get_ports {rpt_valid rpt_delay[*] rpt_phase[*] rpt_metric[*]}]
set_output_delay {*}$outside -max 345 $report_outputs
set_output_delay {*}$outside -min -95 $report_outputs

# ==============================================================================
# Scan ports
# ==============================================================================

# Idle in this mode, but timed against core_clk so that every scan flop input
# and output stays constrained. The budgets are those of the subcarrier and
# report ports.
set_input_delay {*}$outside -max 497 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -69 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 345 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -95 [get_ports {scan_out[*]}]

# ==============================================================================
# Reset
# ==============================================================================

# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so it keeps only a bound of one period to the synchronizer
# and no removal check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

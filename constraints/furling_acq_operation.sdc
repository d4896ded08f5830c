# ------------------------------------------------------------------------------
# furling_acq_operation.sdc
# Top ports and crossings shared by func and bypass
# ------------------------------------------------------------------------------

# Times in ps, capacitance in fF. The mode file defines core_clk and the
# forwarded clocks first, and times the north and south ports itself.

# ==============================================================================
# reg_clk
# ==============================================================================

create_clock -name reg_clk -period 4000 [get_ports reg_clk]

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
# Port drive and load
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ==============================================================================
# Register port (west edge)
# ==============================================================================

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 1800 $register_inputs
set_input_delay  {*}$reg_outside -min 0    $register_inputs
set_output_delay {*}$reg_outside -max 1800 $register_outputs
set_output_delay {*}$reg_outside -min 0    $register_outputs

# reg_clk and core_clk are asynchronous. The request passes a register and a
# two-flop synchronizer into the core, and the acknowledge a two-flop
# synchronizer back, so the address, write data and read data that the
# handshake holds are sampled at least one reg_clk period after they are
# launched. Each crossing is bounded by that period, which leaves 2.2 ns
# beyond the port budget for the wire across half the strip. Hold does not
# apply across the crossing.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ==============================================================================
# Scan ports (west edge)
# ==============================================================================

# The scan ports move only in shift, at the scan_clk rate, and are static in
# this mode. Each keeps a bound of one scan_clk period and no hold check. The
# zero delays only give the timer a clock to check them against.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside 0 $scan_inputs
set_output_delay {*}$core_outside 0 $scan_outputs
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_max_delay 10000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# ==============================================================================
# Resets (west edge)
# ==============================================================================

# Both resets are asserted asynchronously and released through two-flop
# reset synchronizers in every partition and in the spine. The release is
# asynchronous, so the synchronizers may already leave reset a cycle apart.
# core_rst_n keeps a bound of two core_clk periods across the strip, reg_rst_n
# one reg_clk period, and neither has a removal check. The zero delays only
# give the timer a clock to check them against.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair of the scan shift paths after the clock tree
# ------------------------------------------------------------------------------

# The other stages time func alone, where scan_en holds every scan input off.
# In shift both trees carry scan_clk, and the chains pass between the core
# registers and the register port's, so their links get hold repair here, in
# a session of their own with the shift constraints.

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/clock_tree.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(TOP_SHIFT_SDC)
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(TOP_TRUNK_LAYER)
estimate_parasitics -placement

# The margin covers the gap between placement estimates and the routed
# layout, which cost the shift links up to 33 ps of hold in the first routed
# run. Shift setup has over 5 ns to spare.
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(TOP_SHIFT_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_shift.txt
puts "shift mode after hold repair:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_design_area

save_stage cts
write_verilog $::env(RESULTS_DIR)/cts.v

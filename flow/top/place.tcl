# ------------------------------------------------------------------------------
# place.tcl
# Top-level placement of the spine logic and repair
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/pdn.odb
read_constraints

# Over the partitions their abstract blocks M1 to M5, so only M6 and M7 pass.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# ==============================================================================
# Global placement
# ==============================================================================

place_global

# ==============================================================================
# Scan chains
# ==============================================================================

source [file dirname [info script]]/scan_stitch.tcl

# ==============================================================================
# Spare cells
# ==============================================================================

# In the spine, after the chains are stitched so that the spare flops stay
# off them. Their clock is the core net on the partitions' clock pins, from
# which the clock tree stage takes every register.
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FOOTPRINT_TCL)

set core_net [[[lindex [instances_of $::env(TOP_PARTITION)] 0] findITerm clk] getNet]
insert_spares $footprint(spine) $::env(SPARE_GRID) $::env(SPARE_REGIONS) $core_net

# ==============================================================================
# Ports and electrical repair
# ==============================================================================

estimate_parasitics -placement

buffer_ports

# Ports held by case analysis and the clock inputs, which buffer_ports skips,
# still get a buffer of their own, each as near its pin as the rows allow.
foreach port {pll_bypass scan_mode scan_en ref_clk reg_clk scan_clk} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# buffer_ports leaves the forwarded clock outputs alone, since a clock gate
# drives them. Their buffers are moved to the pins with the clock tree.
foreach port [get_ports {north_sc*_clk_out south_clk_out}] {
    set port_net [get_nets -of_objects $port]
    set driver [get_pins -of_objects $port_net -filter {direction == output}]
    if {![string match BUF* [get_property [get_property $driver instance] ref_name]]} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port_net \
            -buffer_name [get_name $port]_port_buffer -net_name [get_name $port]_buffered
    }
}

repair_design -case_ports

# ==============================================================================
# Detailed placement and setup repair
# ==============================================================================

detailed_placement
estimate_parasitics -placement

repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement

# ==============================================================================
# Reports
# ==============================================================================

report_stage_paths place 0
report_design_area > $::env(RESULTS_DIR)/reports/place_area.txt
report_slack_summary

set die [[ord::get_db_block] getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
puts [format "strip %.3f x %.3f um, %.2f:1" $width $height [expr {$width / $height}]]

save_stage place
write_verilog $::env(RESULTS_DIR)/place.v

source $::env(FLOW_DIR)/checks.tcl

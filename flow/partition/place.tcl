# ------------------------------------------------------------------------------
# place.tcl
# Partition placement, scan chains and repair
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/pdn.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==============================================================================
# Global placement
# ==============================================================================

place_global

# ==============================================================================
# Scan chains
# ==============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl

# ==============================================================================
# Spare cells
# ==============================================================================

# After the chains are stitched, so that the spare flops stay off them
source $::env(FLOW_DIR)/common/spares.tcl

set core [[ord::get_db_block] getCoreArea]
set spare_area [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
insert_spares $spare_area $::env(SPARE_GRID) $::env(SPARE_REGIONS) [[[ord::get_db_block] findBTerm clk] getNet]

# ==============================================================================
# Ports and electrical repair
# ==============================================================================

estimate_parasitics -placement

buffer_ports

# scan_en and scan_mode are held by case analysis, which buffer_ports skips.
# Each still gets its own port buffer, and scan_en a tree below it.
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

repair_design -case_ports

# rst_n is timed by a bound alone, so timing repair would take its port
# buffer out again. The buffer is held.
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports rst_n]] \
    -filter "direction == input"]]

# ==============================================================================
# Detailed placement
# ==============================================================================

detailed_placement
check_placement

estimate_parasitics -placement

# ==============================================================================
# Reports
# ==============================================================================

report_stage_paths place 0
report_design_area > $::env(RESULTS_DIR)/reports/place_area.txt
report_slack_summary

save_stage place
write_verilog $::env(RESULTS_DIR)/place.v

source $::env(FLOW_DIR)/checks.tcl

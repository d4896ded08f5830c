# ------------------------------------------------------------------------------
# sram_paths.tcl
# Slack of the routed partition's SRAM paths, one grade
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/partition/load.tcl

# The parasitics come first, because the port budgets count from the mean
# register arrival that the constraints take when they are read.
read_db $::env(RESULTS_DIR)/final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
if {![llength $srams]} {
    error "no SRAM in $::env(RESULTS_DIR)/final.odb"
}
set outputs [get_pins -of_objects [get_cells $srams] -filter "direction == output"]
set inputs  [get_pins -of_objects [get_cells $srams] -filter "direction == input && !is_clock"]

proc worst {side scene args} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        error "no $side path at $scene for $args"
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Reads start at the SRAM outputs, writes, addresses and enables end at its
# inputs.
set stream [open $::env(SRAM_PATHS_OUT) w]
puts $stream "SRAM paths of $::env(RESULTS_DIR)/final.odb with $::env(SDC_FILE), [llength $srams] SRAMs"
puts $stream "Typical-only SRAM views, derated by 10% either way: every figure is an estimate."
puts $stream ""
puts $stream [format "%-20s %10s %10s %10s" "Paths" "setup SS" "hold SS" "hold FF"]
puts $stream [format "%-20s %10s %10s %10s" "read (from SRAM)" [worst max slow -through $outputs] \
    [worst min slow -through $outputs] [worst min fast -through $outputs]]
puts $stream [format "%-20s %10s %10s %10s" "write (to SRAM)" [worst max slow -to $inputs] \
    [worst min slow -to $inputs] [worst min fast -to $inputs]]
close $stream
puts "written $::env(SRAM_PATHS_OUT)"

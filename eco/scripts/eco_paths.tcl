# ------------------------------------------------------------------------------
# eco_paths.tcl
# Slack at the data inputs of the patched registers
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/load.tcl

read_db $::env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(ECO_PATHS_SPEF)

# The registers whose cones the ECO replaced
set registers [get_cells -filter "ref_name =~ SDFH*" {u_spine.u_output.south_d* u_spine.u_output.south_f*}]
set pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
if {[llength $pins] == 0} {
    error "no patched register found"
}

set stream [open $::env(ECO_PATHS_REPORT) w]
puts $stream [format "%-6s %-5s %8s  %s" corner check slack_ps "registers [llength $registers]"]
foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -scenes $scene] 0]
        if {$path eq ""} {
            error "no $check path to the patched registers at $scene"
        }
        set slack [get_property $path slack]
        puts $stream [format "%-6s %-5s %8.1f  %s" $scene $check $slack \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $stream

# ------------------------------------------------------------------------------
# eco_paths.tcl
# Slack at the endpoints that an ECO changes
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/load.tcl

read_db $::env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(ECO_PATHS_SPEF)

# Endpoints absent from a layout, such as a spare's input on the start,
# are reported as untimed.
set stream [open $::env(ECO_PATHS_REPORT) w]
puts $stream [format "%-44s %-6s %-5s %8s" endpoint corner check slack_ps]
foreach name $::env(ECO_PATHS_ENDPOINTS) {
    foreach scene {slow fast} {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -to [get_pins $name] -path_delay $delay -scenes $scene] 0]
            set slack [expr {$path eq "" ? "untimed" : [format "%.1f" [get_property $path slack]]}]
            puts $stream [format "%-44s %-6s %-5s %8s" $name $scene $check $slack]
        }
    }
}
close $stream

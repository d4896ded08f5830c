# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Top-level scan chains stitched by location
# ------------------------------------------------------------------------------

# The partitions carry their own chains between their scan pins. The chains
# whose scan_in port the RTL leaves open belong to the top level's flops, which
# spread along the strip: they are cut into equal runs from west to east, and
# each run is walked in columns that turn at the strip's edges.

source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set column_width 5.4

set open_chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend open_chains $index
    }
}
set open_chains [lsort -integer $open_chains]
if {![llength $open_chains]} {
    error "no scan_in port is left open for the top level's chains"
}

set flops [scan_flops]

# Columns from west to east, north to south and back in turn
set columns {}
foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 0] / $column_width)}] $flop
}
set ordered {}
set southward 1
foreach column [lsort -integer [dict keys $columns]] {
    set order [expr {$southward ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $order -index 1 [dict get $columns $column]]
    set southward [expr {!$southward}]
}
set per_chain [expr {int(ceil([llength $ordered] / double([llength $open_chains])))}]

foreach chain $open_chains position [lsearch -all $open_chains *] {
    set first [expr {$position * $per_chain}]
    stitch_chain $chain [lrange $ordered $first [expr {$first + $per_chain - 1}]]
}

remove_scan_ties

# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by cell location
# ------------------------------------------------------------------------------

# One chain for each bit of scan_in. The flops are cut into equal bands from
# south to north, and each band is walked in rows that turn at its ends, so
# that every link is short.

source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]

set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set band_rows 20
set row_height 0.27

set flops [lsort -real -index 1 [scan_flops]]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

proc snake_order {flops band_height} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 1] / $band_height)}] $flop
    }
    set ordered {}
    set east_first 1
    foreach row [lsort -integer [dict keys $rows]] {
        if {$east_first} {
            set order -decreasing
        } else {
            set order -increasing
        }
        lappend ordered {*}[lsort -real $order -index 0 [dict get $rows $row]]
        set east_first [expr {!$east_first}]
    }
    return $ordered
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    stitch_chain $chain [snake_order $members [expr {$band_rows * $row_height}]]
}

remove_scan_ties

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

# The register port's flops are clocked by reg_clk through its scan mux.
# They are gathered into one run where the walk first meets one of them, so
# that only two scan links cross between its clock tree and the core's. Each
# such link is an endpoint of the port's clock-pair exceptions and a hold
# path between the trees.
set register_mux [$block findInst u_spine.u_clock.u_reg_scan_mux.u_select_gate]
if {$register_mux eq "NULL"} {
    error "the register port's clock mux is not in the netlist"
}
set register_clock [[$register_mux findITerm Y] getNet]
set register_flops {}
set others {}
set register_position -1
foreach flop $ordered {
    if {[[[lindex $flop 2] findITerm CLK] getNet] eq $register_clock} {
        if {$register_position < 0} {
            set register_position [llength $others]
        }
        lappend register_flops $flop
    } else {
        lappend others $flop
    }
}
if {![llength $register_flops]} {
    error "no scan flop is clocked by reg_clk"
}
set per_chain [expr {int(ceil(([llength $others] + [llength $register_flops]) / double([llength $open_chains])))}]
if {[llength $register_flops] > $per_chain} {
    error "[llength $register_flops] register port flops do not fit in one chain of $per_chain"
}

# A run that would straddle two chains starts at the next chain instead.
set last [expr {$register_position + [llength $register_flops] - 1}]
if {$register_position / $per_chain != $last / $per_chain} {
    set register_position [expr {($last / $per_chain) * $per_chain}]
}
set ordered [linsert $others $register_position {*}$register_flops]
puts "register port flops: [llength $register_flops] in one run from position $register_position,\
    chain [lindex $open_chains [expr {$register_position / $per_chain}]]"

foreach chain $open_chains position [lsearch -all $open_chains *] {
    set first [expr {$position * $per_chain}]
    stitch_chain $chain [lrange $ordered $first [expr {$first + $per_chain - 1}]]
}

remove_scan_ties

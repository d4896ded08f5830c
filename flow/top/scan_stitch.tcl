# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Top-level scan chains stitched by location
# ------------------------------------------------------------------------------

# The partitions carry their own chains between their scan pins. The chains
# whose scan_in port the RTL leaves open belong to the top level's flops, which
# spread along the strip: they are cut into equal runs from west to east, and
# each run is walked in columns that turn at the strip's edges. SDFH has only
# QN, so each link inverts.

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

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [microns $x] [microns $y] $inst]
    }
}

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

proc driven_net {iterm_or_bterm} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        error "[$iterm_or_bterm getName] has no net"
    }
    return $net
}

foreach chain $open_chains position [lsearch -all $open_chains *] {
    set members [lrange $ordered [expr {$position * $per_chain}] [expr {($position + 1) * $per_chain - 1}]]

    # A chain must not end on a synchronizer's first stage, which would carry
    # scan data straight into a crossing.
    if {[regexp {sync_stage1} [[lindex $members end 2] getName]] && [llength $members] > 1} {
        set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    set scan_port [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_port getNet] eq "NULL"} {
        $scan_port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_port getNet]
    foreach member $members {
        set inst [lindex $member 2]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [driven_net [$inst findITerm QN]]
    }

    # The RTL ties the open scan outputs low through a buffer, which is kept
    # and moved onto the chain's last QN.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver {}
    foreach iterm [[driven_net $port] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne {} && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$driver ne {}} {
            $driver disconnect
        }
        $port disconnect
        $port connect $previous
    }
    puts "scan chain $chain: [llength $members] flops"
}

# Tie cells that fed only the open scan outputs
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by cell location
# ------------------------------------------------------------------------------

# One chain for each bit of scan_in. The flops are cut into equal bands from
# south to north, and each band is walked in rows that turn at its ends, so
# that every link is short. SDFH has only QN, so each link inverts.

set block [ord::get_db_block]

set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set band_rows 20
set row_height 0.27

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
}
set flops [lsort -real -index 1 $flops]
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

proc net_of {iterm_or_bterm} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        error "[$iterm_or_bterm getName] has no net"
    }
    return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set members [snake_order $members [expr {$band_rows * $row_height}]]

    # A chain must not end on a synchronizer's first stage, which would carry
    # scan data straight into a crossing.
    set last [lindex $members end 2]
    if {[regexp {sync_stage1} [$last getName]] && [llength $members] > 1} {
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
        set previous [net_of [$inst findITerm QN]]
    }

    # The RTL ties scan_out low through a port buffer, which is kept and moved
    # onto the chain's last QN.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [net_of $port]
    set driver {}
    foreach iterm [$port_net getITerms] {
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

# Tie cells that fed only the scan outputs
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

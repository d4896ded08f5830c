# ------------------------------------------------------------------------------
# scan.tcl
# Scan chain links shared by both levels
# ------------------------------------------------------------------------------

# Scan flops as {x y inst}, in microns. SDFH has only QN, so each link inverts.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
        }
    }
    return $flops
}

proc driven_net {iterm_or_bterm} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        error "[$iterm_or_bterm getName] has no net"
    }
    return $net
}

# Links the members, in order, from scan_in[chain] to scan_out[chain]
proc stitch_chain {chain members} {
    set block [ord::get_db_block]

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

    # The RTL ties the scan output low through a buffer, which is kept and
    # moved onto the chain's last QN.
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

# Tie cells that fed only the scan outputs
proc remove_scan_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# ------------------------------------------------------------------------------
# connect.tcl
# Held flag from spine spares, as connections
# ------------------------------------------------------------------------------

# ==============================================================================
# Taps
# ==============================================================================

# Every net is found from register and port names of the RTL, which the
# layout keeps, and the gate structure around them is checked on the way.
proc eco_taps {} {
    set word_flop  "u_spine.u_regs.read_data\[11\]\$_DFFE_PP_"
    set valid_flop "u_spine.u_output.south_valid\$_DFF_P_"
    set flag_flop  "u_spine.u_output.south_status\[8\]\$_DFFE_PP_"
    set ack_flop   "u_spine.u_regs.core_ack\$_SDFF_PP0_"
    set reset_flop "u_spine.u_clock.u_core_reset_sync.sync_stage2\$_DFF_PN0_"

    # Read word bit 11: select & reset_n & load | word & ~load
    set word_mux [[net_driver [pin_net $word_flop D]] getInst]
    if {![string match "AO32*" [[$word_mux getMaster] getName]]} {
        error "read word bit 11 is not loaded through an AO32"
    }
    set taps [dict create]
    foreach pin {A1 A2 A3} {
        set net [[$word_mux findITerm $pin] getNet]
        lassign [trace_back $net] root
        set sources [fanin_sources $root 2]
        if {$ack_flop in $sources} {
            dict set taps load $root
        } elseif {$reset_flop in $sources} {
            dict set taps reset_n $root
        } else {
            lassign [trace_back $net 1] select inversions
            if {$inversions != 1} {
                error "the select of read word bit 11 has $inversions inversions from its gate"
            }
            dict set taps select11_n $select
        }
    }
    foreach name {load reset_n select11_n} {
        if {![dict exists $taps $name]} {
            error "no $name among the inputs of [$word_mux getName]"
        }
    }
    if {[llength [net_loads [dict get $taps select11_n]]] != 1} {
        error "the select of read word bit 11 has more than one load at its gate"
    }

    # Status register flags, from their flops' inverted outputs
    dict set taps valid_n [pin_net $valid_flop QN]
    dict set taps status8_n [pin_net $flag_flop QN]

    # STATUS address, from the read term of bit 8: the OR group that holds
    # the flag also holds the address compare.
    set address {}
    set work [list [dict get $taps status8_n]]
    while {[llength $work] && $address eq {}} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach load [net_loads $net] {
            set master [master_of $load]
            if {[is_buffer $master]} {
                lappend work [[[$load getInst] findITerm Y] getNet]
            } elseif {[string match "OA3*" $master]} {
                set group [string index [[$load getMTerm] getName] 0]
                foreach other [[$load getInst] getITerms] {
                    set pin [[$other getMTerm] getName]
                    if {[string index $pin 0] eq $group && $other ne $load && [$other isInputSignal]} {
                        lappend address [$other getNet]
                    }
                }
            }
        }
    }
    set address [lsort -unique $address]
    if {[llength $address] != 1} {
        error "no single address compare beside status bit 8 in the read select"
    }
    set sources [fanin_sources [lindex $address 0] 4]
    if {![llength $sources] || [llength [lsearch -all -inline -not $sources {reg_addr\[*}]]} {
        error "the address compare beside status bit 8 reads more than reg_addr: $sources"
    }
    dict set taps address2_n [lindex [trace_back [lindex $address 0]] 0]
    return $taps
}

# ==============================================================================
# Spares
# ==============================================================================

# Role, spare, kind, and the net of each pin. Nets named by a tap come from
# the queries above, the others are new.
set eco_spares {
    load_inverter   spare_g11_inv0   inv   {A load             Y held_load_n}
    status_read     spare_g11_nor0   nor   {A held_load_n      B address2_n   Y held_status_read}
    set_or_keep     spare_g11_oai0   oai   {A1 valid_n         A2 held_status8_n_relay
                                            B1 held_n          B2 held_status_read
                                            Y held_set_or_keep}
    reset_gate      spare_g11_nand0  nand  {A reset_n          B held_set_or_keep  Y held_next_n}
    next_inverter   spare_g11_inv1   inv   {A held_next_n      Y held_next}
    register        spare_g11_flop0  flop  {D held_next        QN held_n}
    read_select     spare_g11_mux0   mux   {A1 select11_n      A2 address2_n
                                            B1 select11_n      B2 held_n
                                            Y held_select11_n}
    relay_south     spare_g00_buf0   buf   {A status8_n        Y held_status8_n_far}
    relay_middle    spare_g04_buf0   buf   {A held_status8_n_far  Y held_status8_n_relay}
}

# The loads of the old select move to the new one, behind the read select.
set eco_moves {select11_n held_select11_n}

proc eco_connect {} {
    set block [ord::get_db_block]
    set taps [eco_taps]
    set touched [dict create]

    # Nets of the fix
    set nets $taps
    foreach {role spare kind pins} $::eco_spares {
        foreach {pin name} $pins {
            if {![dict exists $nets $name]} {
                set net [odb::dbNet_create $block $name]
                if {$net eq "NULL"} {
                    error "net $name exists already"
                }
                $net setSigType SIGNAL
                dict set nets $name $net
            }
        }
    }

    # Every spare must still be unused: inputs on its group's ties, outputs open
    foreach {role spare kind pins} $::eco_spares {
        set inst [find_inst $spare]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || ![string match "TIELO*" [master_of $driver]]
                    || ![string match "[join [lrange [split $spare _] 0 1] _]_tie*" [[$driver getInst] getName]]} {
                    error "$spare/[[$iterm getMTerm] getName] is not on a tie of its group"
                }
            } elseif {[$iterm isOutputSignal] && [llength [net_loads $net]]} {
                error "$spare/[[$iterm getMTerm] getName] drives a load already"
            }
        }
    }

    # Loads moved behind the new gate
    foreach {from to} $::eco_moves {
        set old [dict get $nets $from]
        set new [dict get $nets $to]
        foreach load [net_loads $old] {
            puts "move [[$load getInst] getName]/[[$load getMTerm] getName] from [$old getName] to [$new getName]"
            reconnect $load $new
        }
        dict set touched [$old getName] 1
        dict set touched [$new getName] 1
    }

    # Spare pins. A tap is taken from the copy of its buffer tree nearest to
    # the spare among those routed on M5 and below, since the router adds
    # a branch on the layers of the wire that it meets.
    foreach {role spare kind pins} $::eco_spares {
        set inst [find_inst $spare]
        set used {}
        foreach {pin name} $pins {
            set iterm [$inst findITerm $pin]
            set net [dict get $nets $name]
            if {[dict exists $taps $name] && $name ni [dict keys $::eco_moves]} {
                set net [lindex [nearest_copy $net $inst $::env(ECO_MAX_ROUTING_LAYER)] 0]
            }
            set old [reconnect $iterm $net]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
            }
            dict set touched [$net getName] 1
            lappend used $pin [$net getName]
        }
        puts [format "%-14s %-17s %s" $role $spare $used]
    }
    return [dict keys $touched]
}

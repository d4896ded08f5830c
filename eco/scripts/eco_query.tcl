# ------------------------------------------------------------------------------
# eco_query.tcl
# Database queries shared by the ECO's stages
# ------------------------------------------------------------------------------

# Instance names from the RTL keep bare brackets, and the database escapes
# them.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc find_pin {inst_name pin_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name on $inst_name"
    }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[find_pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "pin $inst_name/$pin_name is not connected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
    return [regexp {^INV} $master]
}

# Walks back from a net through buffers and, where allowed, inverters to the
# first other driver. Returns the net found there and the number of
# inversions on the way.
proc trace_back {net {through_inverters 0}} {
    set inversions 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list $net $inversions]
        }
        set master [master_of $driver]
        if {[is_buffer $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {$through_inverters && [is_inverter $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            incr inversions
        } else {
            return [list $net $inversions]
        }
    }
}

# Registers and ports within a few gates upstream of a net, buffers not
# counted. A gate at the depth limit is returned as such.
proc fanin_sources {net depth} {
    set sources {}
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            lappend sources [$bterm getName]
        }
        return $sources
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list [$inst getName]]
    }
    if {$depth == 0} {
        return [list "gate [$inst getName]"]
    }
    set next [expr {[is_buffer [[$inst getMaster] getName]] ? $depth : $depth - 1}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources {*}[fanin_sources [$iterm getNet] $next]
        }
    }
    return [lsort -unique $sources]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The pin of a net nearest to a point, in Manhattan distance, and the distance
proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $iterm $distance]
        }
    }
    return $best
}

# Nets of a buffer tree, from its root down through buffers alone
proc buffer_tree {root} {
    set nets [list $root]
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach load [net_loads $net] {
            if {[is_buffer [master_of $load]]} {
                set next [[[$load getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                    lappend work $next
                }
            }
        }
    }
    return $nets
}

# Highest routing layer of a net's wire, by its number in the technology
proc wire_top_layer {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# The net of a buffer tree with a pin nearest to an instance, and the
# distance. Nets with wire above the top layer given are passed over.
proc nearest_copy {root inst {top_layer ""}} {
    lassign [inst_centre $inst] x y
    set best {}
    set level 1000
    if {$top_layer ne ""} {
        set level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
    }
    foreach net [buffer_tree $root] {
        if {[wire_top_layer $net] > $level} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [pin_location $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
    }
    if {$best eq {}} {
        error "no copy of [$root getName] is routed at or below $top_layer"
    }
    return $best
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a pin to another net. Spares, their ties and some base cells are
# held from repair, and the hold also refuses a change of connection, so it
# is lifted for the move and put back after it. Nets that lose a pin are
# noted, since their old wire may run to it.
set eco_pins_lost [dict create]
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set objects [list $inst $net]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    set held {}
    foreach object $objects {
        lappend held [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::eco_pins_lost [$old getName] 1
    }
    $iterm connect $net
    foreach object $objects state $held {
        $object setDoNotTouch $state
    }
    return $old
}

# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only fixes
# ------------------------------------------------------------------------------

# Group sites: an even grid over the standard-cell area, and one more group
# at the register centre of each region where late fixes are most likely.
proc spare_sites {area grid regions} {
    lassign $area x1 y1 x2 y2
    lassign $grid columns rows
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend sites [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
                               [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}] grid]
        }
    }

    foreach prefix $regions {
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match "${prefix}*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + [microns $x]}]
            set sum_y [expr {$sum_y + [microns $y]}]
            incr count
        }
        if {$count == 0} {
            error "spare region $prefix has no registers"
        }
        lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $prefix]
    }
    return $sites
}

# Keep-outs for a group: every block with a margin, and the placement
# blockages
proc spare_keepouts {margin} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
                                [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
                            [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }
    return $boxes
}

# The free point nearest to a site, on a 0.54 um grid, where a group of the
# given half width and half height clears every keep-out and stays inside
# the area. Groups stand 2 um clear of the area's side edges, since
# legalization moved a spare at the spine's edge 1.6 um out into a channel.
proc spare_free_point {x y area keepouts half_width half_height} {
    lassign $area x1 y1 x2 y2
    set step 0.54
    set edge 2.0
    set best {}
    for {set px [expr {$x1 + $half_width + $edge}]} {$px <= $x2 - $half_width - $edge} {set px [expr {$px + $step}]} {
        set dx [expr {abs($px - $x)}]
        if {$best ne {} && $dx >= [lindex $best 0]} {
            continue
        }
        for {set py [expr {$y1 + $half_height}]} {$py <= $y2 - $half_height} {set py [expr {$py + $step}]} {
            set distance [expr {$dx + abs($py - $y)}]
            if {$best ne {} && $distance >= [lindex $best 0]} {
                continue
            }
            set clear 1
            foreach box $keepouts {
                lassign $box bx1 by1 bx2 by2
                if {$px + $half_width > $bx1 && $px - $half_width < $bx2 &&
                    $py + $half_height > $by1 && $py - $half_height < $by2} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best [list $distance $px $py]
            }
        }
    }
    if {$best eq {}} {
        error "no free place for a spare group near [format {%.1f %.1f} $x $y]"
    }
    return [lrange $best 1 2]
}

# Spare groups over AREA (x1 y1 x2 y2, um). Each group holds the cells of
# SPARE_GROUP, every input tied low by SPARE_TIES tie cells of at most
# SPARE_TIE_FANOUT inputs each, and its flops clocked from CLOCK_NET.
proc insert_spares {area grid regions clock_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
    set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}}] 0]

    set cells {}
    set group_width 0.0
    foreach entry $::env(SPARE_GROUP) {
        lassign [split $entry :] kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no spare master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind$index $master]
            set group_width [expr {$group_width + [microns [$master getWidth]]}]
        }
    }
    set group_width [expr {$group_width + $::env(SPARE_TIES) * [microns [$tie_master getWidth]]}]

    # Two rows a group
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set half_width [expr {$group_width / 4 + 0.5}]
    set keepouts [spare_keepouts 1.5]

    set group 0
    set inserted 0
    foreach site [spare_sites $area $grid $regions] {
        lassign $site site_x site_y origin
        lassign [spare_free_point $site_x $site_y $area $keepouts $half_width $row_height] x y
        set prefix [format "spare_g%02d" $group]

        # Cells, side by side from the west end of each row
        set row_x [list [expr {$x - $half_width + 0.5}] [expr {$x - $half_width + 0.5}]]
        set row_y [list [expr {$y - $row_height}] $y]
        set members {}
        set row 0
        foreach cell $cells {
            lassign $cell name master
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            set position [lindex $row_x $row]
            $inst setLocation [dbu $position] [dbu [lindex $row_y $row]]
            $inst setPlacementStatus PLACED
            lset row_x $row [expr {$position + [microns [$master getWidth]]}]
            set row [expr {1 - $row}]
            lappend members $inst
        }

        # Tie cells and their nets
        set ties {}
        for {set index 0} {$index < $::env(SPARE_TIES)} {incr index} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$index]
            set position [lindex $row_x $row]
            $tie setLocation [dbu $position] [dbu [lindex $row_y $row]]
            $tie setPlacementStatus PLACED
            lset row_x $row [expr {$position + [microns [$tie_master getWidth]]}]
            set row [expr {1 - $row}]
            set net [odb::dbNet_create $block ${prefix}_tie${index}_low]
            [$tie findITerm [$tie_output getName]] connect $net
            $tie setDoNotTouch 1
            lappend ties $net
        }

        # Inputs shared out over the tie cells, flop clocks on the tree
        set inputs {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    lappend inputs $iterm
                }
            }
        }
        if {[llength $inputs] > $::env(SPARE_TIES) * $::env(SPARE_TIE_FANOUT)} {
            error "[llength $inputs] spare inputs for $::env(SPARE_TIES) tie cells of fanout $::env(SPARE_TIE_FANOUT)"
        }
        set index 0
        foreach iterm $inputs {
            $iterm connect [lindex $ties [expr {$index % $::env(SPARE_TIES)}]]
            incr index
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }

        # Repair and sweeps leave the gates alone. The flops are held once
        # they are on the tree, since the tree builder stops on a held flop.
        foreach inst $members {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }

        puts [format "%s at %.2f %.2f (%s), %d cells, %d tied inputs" $prefix $x $y $origin \
            [expr {[llength $members] + [llength $ties]}] [llength $inputs]]
        incr inserted [expr {[llength $members] + [llength $ties]}]
        incr group
    }
    global_connect
    puts "spare cells: $group groups, $inserted cells"
}

# The spare flops' clock pins, taken off before the tree is built. Spread
# over the whole area, they would otherwise widen the tree's spread for
# every register.
proc take_spare_flops_off_clock {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock [$inst findITerm CLK]
        $clock disconnect
        lappend iterms $clock
    }
    puts "spare flop clocks taken off: [llength $iterms]"
    return $iterms
}

# Each spare flop on the leaf net of the register tree whose driver is
# nearest, so that a fix can use it with the tree as built. Leaf nets are
# found from ROOT_NET through buffers and inverters only, so no flop lands on
# an SRAM tap, a clock gate's branch or another clock's tree. A clock gate,
# sequential though it is, does not make the net that feeds it a leaf, or the
# flops would hang near the root. Once on the tree the flops are held like
# the other spares.
proc hang_spare_flops {iterms root_net} {
    set tree [list $root_net]
    set leaves {}
    for {set index 0} {$index < [llength $tree]} {incr index} {
        set net [lindex $tree $index]
        set driver {}
        set registers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$iterm isInputSignal]} {
                set next [[lindex [lmap output [$inst getITerms] {
                    expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]
                if {$next ne "NULL" && $next ni $tree} {
                    lappend tree $next
                }
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
                          && ![string match spare_g* [$inst getName]]} {
                incr registers
            }
        }
        if {$driver ne {} && $registers > 0} {
            lassign [$driver getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    if {![llength $leaves]} {
        error "no leaf net below [$root_net getName] for the spare flops"
    }
    foreach iterm $iterms {
        set flop [$iterm getInst]
        lassign [$flop getLocation] flop_x flop_y
        set best {}
        foreach leaf $leaves {
            lassign $leaf net x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        $iterm connect [lindex $best 1]
        $flop setDoNotTouch 1
    }
    puts "spare flops hung on the tree: [llength $iterms] on [llength [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]] of [llength $leaves] leaf nets below [$root_net getName]"
}

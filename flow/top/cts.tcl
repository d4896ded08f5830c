# ------------------------------------------------------------------------------
# cts.tcl
# Top-level clock trunk, feedback tap and repair
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock.tcl

read_db $::env(RESULTS_DIR)/place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# The trunk runs on M6, which dominates the long clock wires here.
set_wire_rc -clock -layer $::env(TOP_TRUNK_LAYER)

set block [ord::get_db_block]
set trunk_buffer $::env(TOP_TRUNK_BUF)
set drop_buffer  $::env(TOP_DROP_BUF)

# ==============================================================================
# Clock source
# ==============================================================================

# The core clock net is the one on the partitions' clock pins. Its driver,
# the scan selection mux, and the bypass mux before it are brought next to
# the PLL output under the halo, so that the trunk starts on the strip axis.
# The register port's scan selection mux joins them, so that in shift both
# trees start from scan_clk at one place.
set partitions [instances_of $::env(TOP_PARTITION)]
set core_net [[[lindex $partitions 0] findITerm clk] getNet]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set halo [dbu $::env(TOP_PLL_HALO)]
set below_halo [microns [expr {[$pll_box yMin] - $halo - [dbu 3.0]}]]

lassign [[$pll findITerm clk_out] getAvgXY] found out_x out_y
set mux_x [microns $out_x]
foreach inst [$block getInsts] {
    if {[regexp {^u_spine\.u_clock\.u_(bypass|core_scan|reg_scan)_mux\.} [$inst getName]]} {
        $inst setLocation [dbu $mux_x] [dbu $below_halo]
        puts "clock mux [$inst getName] moved under the PLL output"
    }
}

# reg_clk and scan_clk now cross half the strip from their ports to the
# muxes. Each gets a chain of repeaters along the way, since repair leaves
# scan_clk alone while it is held by case analysis in func. In shift the
# last repeater of scan_clk feeds both muxes at one place.
foreach port_name {scan_clk reg_clk} {
    set port_net [[$block findBTerm $port_name] getNet]
    set port_buffer {}
    foreach iterm [$port_net getITerms] {
        set port_buffer [$iterm getInst]
    }
    set driven [output_net $port_buffer]
    set loads {}
    foreach iterm [$driven getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lassign [$port_buffer getLocation] from_x from_y
    set from_x [microns $from_x]
    set from_y [microns $from_y]
    set length [expr {abs($mux_x - $from_x) + abs($below_halo - $from_y)}]
    set count [expr {int(ceil($length / $::env(TOP_PORT_CLOCK_STEP)))}]
    set head [get_pins $loads]
    for {set i 0} {$i < $count} {incr i} {
        set share [expr {double($i) / $count}]
        set x [expr {$mux_x + ($from_x - $mux_x) * $share}]
        set y [expr {$below_halo + ($from_y - $below_halo) * $share}]
        set repeater [add_buffer $::env(CTS_ROOT_BUF) $head ${port_name}_repeater $x $y]
        set head [input_pin $repeater]
    }
    puts "$port_name: $count repeaters over [format %.0f $length] um"
}
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Sinks
# ==============================================================================

source $::env(FLOW_DIR)/common/spares.tcl
set spare_clocks [take_spare_flops_off_clock]

# Every load comes off the core net, which then feeds the trunk root alone.
set partition_pins {}
set register_pins {}
set feedback_pin {}
set forward_gates {}
set register_gates {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$inst eq $pll} {
        set feedback_pin $pin_name
    } elseif {[regexp {^u_spine\.u_clock\.(g_north\\?\[(\d+)\\?\]\.u_gate|u_south_gate)\.} [$inst getName] -> gate lane]} {
        dict set forward_gates [expr {$lane eq "" ? "south" : "u_sc$lane"}] $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend register_gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend partition_pins [list [$inst getName] $pin_name [microns $x] [microns $y]]
    } else {
        lassign [$inst getLocation] x y
        lappend register_pins [list $pin_name [microns $x] [microns $y]]
    }
}
if {$feedback_pin eq "" || [llength $partition_pins] != [llength $partitions]} {
    error "core clock net lacks the feedback pin or a partition clock pin"
}
if {[dict size $forward_gates] != [llength $partitions] + 1} {
    error "core clock net has [dict size $forward_gates] forwarded clock gates"
}
puts "core clock sinks: [llength $partition_pins] partitions, [llength $register_pins] registers,\
    [llength $register_gates] register clock gates, $feedback_pin"

# ==============================================================================
# Trunk
# ==============================================================================

# One trunk point a partition, in the channel in front of its clock pin, at
# the height of the clock pins. From the root on the strip axis the trunk runs
# west and east from point to point, so each mirrored pair gets mirrored
# branches. Over the partitions only M6 and M7 are open, so the trunk's
# segments between the channels run on M6.
set spine_x [microns [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]]
set trunk_y [lindex $partition_pins 0 3]
set channel_offset $::env(TOP_TRUNK_OFFSET)

set points {}
foreach entry $partition_pins {
    lassign $entry name pin_name pin_x pin_y
    set box [[$block findInst $name] getBBox]
    set side [expr {$pin_x > [microns [expr {([$box xMin] + [$box xMax]) / 2}]] ? 1 : -1}]
    lappend points [list $name $pin_name [expr {$pin_x + $side * $channel_offset}]]
}
set west {}
set east {}
foreach point $points {
    if {[lindex $point 2] < $spine_x} {
        lappend west $point
    } else {
        lappend east $point
    }
}
set west [lsort -real -decreasing -index 2 $west]
set east [lsort -real -increasing -index 2 $east]
if {[llength $west] != [llength $east]} {
    error "[llength $west] partitions west of the spine, [llength $east] east"
}

# Root at the spine axis, fed by the mux
set root_loads {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend root_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set root [add_buffer $trunk_buffer [get_pins $root_loads] clock_root $spine_x $trunk_y]
set root_net [output_net $root]

# Each point: a trunk buffer, fed from the previous point, and a drop buffer
# beside it that drives the partition's clock pin.
set branches {}
foreach side {west east} {
    set previous $root
    foreach point [set $side] {
        lassign $point name pin_name x
        set drop [add_buffer $drop_buffer [get_pins $pin_name] clock_drop_$name $x $trunk_y]
        set trunk [add_buffer $trunk_buffer [input_pin $drop] clock_trunk_$name $x [expr {$trunk_y + 1.0}]]
        set net [output_net $previous]
        [$trunk findITerm A] disconnect
        [$trunk findITerm A] connect $net
        dict set branches $name [list partition $drop $pin_name]
        dict set trunk_points $name [list $x $trunk $side]
        set previous $trunk
    }
}

# ==============================================================================
# Register taps
# ==============================================================================

# Registers go to the nearest trunk point along the strip, or to the root if
# that is nearer. Each group gets a tap buffer at its centre, which the tree
# builder then treats as the root of a tree of its own.
set tap_sources [list [list root $root $spine_x]]
dict for {name point} $trunk_points {
    lassign $point x trunk
    lappend tap_sources [list $name $trunk $x]
}
set groups {}
foreach entry $register_pins {
    lassign $entry pin_name x y
    set best {}
    foreach source $tap_sources {
        set distance [expr {abs($x - [lindex $source 2])}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $source 0]]
        }
    }
    dict lappend groups [lindex $best 1] $entry
}

set tree_nets {}
foreach source $tap_sources {
    lassign $source name driver
    if {![dict exists $groups $name]} {
        continue
    }
    set members [dict get $groups $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set loads [get_pins [lmap entry $members {lindex $entry 0}]]
    set tap [add_buffer $trunk_buffer $loads clock_tap_$name $centre_x $centre_y]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [output_net $driver]
    dict set branches tap_$name [list registers $tap [lmap entry $members {lindex $entry 0}]]
    # Small groups hang on the tap buffer alone.
    if {[llength $members] > $::env(TOP_TAP_MIN_TREE)} {
        lappend tree_nets [[output_net $tap] getName]
    }
    puts [format "register tap %-8s %5d registers at %.1f %.1f" $name [llength $members] $centre_x $centre_y]
}

# ==============================================================================
# Gated register groups
# ==============================================================================

# Each register clock gate of the spine and of the report transport heads a
# group of its own. The gate moves to the centre of its registers with a head
# buffer beside it, and the heads of the gates nearest one trunk point along
# the strip share a feeder buffer there. The partitions' branches are the
# latest and set the insertion, so the trunk takes one feeder load a point:
# a head on the trunk each slowed them by about 15 ps, and heads on the
# register taps took the taps' delay buffers too (run 41). The tree builder
# builds the gated nets but does not balance a listed gated net against the
# others, so each branch is balanced here by its registers' mean like a tap
# group, with its delay buffers ahead of its head, below the feeder.
set feeder_heads {}
foreach gate $register_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set members {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lappend members "[$inst getName]/[[$iterm getMTerm] getName]"
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
    }
    if {[llength $members] == 0} {
        error "register clock gate [$gate getName] drives no register"
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    $gate setLocation [dbu $centre_x] [dbu $centre_y]
    $gate setPlacementStatus PLACED

    set best {}
    foreach source $tap_sources {
        set distance [expr {abs($centre_x - [lindex $source 2])}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $source]
        }
    }
    regsub {\.u_data_gate\.u_cell$} [$gate getName] {} label
    regsub {^(u_spine\.)?u_} $label {} label
    set head [add_buffer $trunk_buffer [get_pins [$gate getName]/CLK] clock_gate_head_$label \
        $centre_x $centre_y]
    dict lappend feeder_heads [lindex $best 1] $head
    dict set branches gate_$label [list registers $head $members]
    lappend tree_nets [$gated_net getName]
    puts [format "register clock gate %-14s %5d registers at %.1f %.1f, fed from %s" $label \
        [llength $members] $centre_x $centre_y [lindex $best 1 0]]
}
dict for {source heads} $feeder_heads {
    lassign $source name driver x
    set feeder [add_buffer $trunk_buffer [get_pins [lmap head $heads {string cat [$head getName] /A}]] \
        clock_gate_feed_$name $x [expr {$trunk_y + 3.0}]]
    [$feeder findITerm A] disconnect
    [$feeder findITerm A] connect [output_net $driver]
}

# ==============================================================================
# Feedback tap
# ==============================================================================

# The feedback branch starts at the root and ends in a buffer under the
# PLL's feedback pin. The reference pin gets the same buffer at the same
# distance, so the two stubs across the halo are equal. The branch's delay
# buffers gather at its head, which stands near the root and away from the
# halo's corners, where the nets around the halo turn.
foreach pin_name {fb_clk ref_clk} {
    lassign [[$pll findITerm $pin_name] getAvgXY] found x y
    set stub($pin_name) [add_buffer $drop_buffer [get_pins u_pll/$pin_name] pll_${pin_name}_stub \
        [microns $x] $below_halo]
}
set feedback_head [add_buffer $trunk_buffer [input_pin $stub(fb_clk)] clock_feedback $spine_x \
    [expr {$trunk_y + 4.0}]]
[$feedback_head findITerm A] disconnect
[$feedback_head findITerm A] connect $root_net
dict set branches feedback [list feedback $feedback_head u_pll/fb_clk]

# ==============================================================================
# Forwarded clocks
# ==============================================================================

# Each lane's gate hangs on its partition's drop, and repeaters carry the
# gated clock up the channel to the port's buffer on the north edge. The
# results' gate hangs on the root, and its repeaters run down the spine to
# the south port. The first repeater after each gate is the branch's head,
# where the delay buffers go.
proc port_buffer {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![info exists driver] || ![string match BUF* [[$driver getMaster] getName]]} {
        error "$port_name has no port buffer"
    }
    return $driver
}

proc forward_chain {gate port_name} {
    set buffer [port_buffer $port_name]
    set pin_box [[[ord::get_db_block] findBTerm $port_name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setLocation $pin_x $pin_y
    lassign [$gate getLocation] gate_x gate_y
    lassign [$buffer getLocation] end_x end_y
    set gate_x [microns $gate_x]
    set gate_y [microns $gate_y]
    set end_x [microns $end_x]
    set end_y [microns $end_y]
    set length [expr {abs($end_x - $gate_x) + abs($end_y - $gate_y)}]
    set count [expr {max(1, int(ceil($length / $::env(TOP_PORT_CLOCK_STEP))))}]
    set head [input_pin $buffer]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set share [expr {double($i) / $count}]
        set x [expr {$gate_x + ($end_x - $gate_x) * $share}]
        set y [expr {$gate_y + ($end_y - $gate_y) * $share}]
        set repeater [add_buffer $::env(CTS_ROOT_BUF) $head ${port_name}_repeater $x $y]
        set head [input_pin $repeater]
    }
    lappend ::trunk_cells $buffer
    puts "$port_name: $count repeaters over [format %.0f $length] um"
    return $repeater
}

proc move_gate {gate net x y} {
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}

set late  $::env(TOP_NORTH_CLOCK_LATE)
set early $::env(TOP_SOUTH_CLOCK_EARLY)
set forward_branches {}
dict for {name point} $trunk_points {
    lassign $point x
    set drop [lindex [dict get $branches $name] 1]
    set gate [dict get $forward_gates $name]
    move_gate $gate [output_net $drop] $x [expr {$trunk_y + 2.0}]
    set lane [string range $name 4 end]
    set port_name north_sc${lane}_clk_out
    set head [forward_chain $gate $port_name]
    set reference [lreplace [dict get $branches $name] 1 1 {}]
    dict set forward_branches $port_name \
        [list forwarded $head "[[port_buffer $port_name] getName]/Y" {} [list $reference $late]]
}

# The south port registers are the start points behind the result ports.
set result_ports [get_ports {south_valid south_dispersion[*] south_freq_offset[*] south_deskew[*] south_status[*]}]
set south_registers {}
foreach cell [get_fanin -to $result_ports -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin]} {
        error "result port start point [get_full_name $cell] is not a register"
    }
    lappend south_registers [get_full_name $clock_pin]
}
set south_registers [lsort -unique $south_registers]
puts "south port registers: [llength $south_registers]"

set gate [dict get $forward_gates south]
move_gate $gate $root_net $spine_x [expr {$trunk_y - 2.0}]
set head [forward_chain $gate south_clk_out]
set reference [list registers {} $south_registers]
dict set forward_branches south_clk_out \
    [list forwarded $head "[[port_buffer south_clk_out] getName]/Y" {} [list $reference [expr {-$early}]]]

# ==============================================================================
# Register port clock
# ==============================================================================

# The register port's registers are balanced to the core registers from their
# own mux. reg_clk is asynchronous to the core clock, but in shift both trees
# carry scan_clk and the chains pass from one to the other.
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set core_root_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set register_mux [$block findInst u_spine.u_clock.u_reg_scan_mux.u_select_gate]
set register_clock_net [[$register_mux findITerm Y] getNet]
set register_port_pins {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$register_clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    lappend register_port_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
}
set count [llength $register_port_pins]
set tap [add_buffer $trunk_buffer [get_pins $register_port_pins] clock_tap_register_port \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
lassign [$register_mux getLocation] x y
set register_root [add_buffer $trunk_buffer [input_pin $tap] clock_root_register_port [microns $x] [microns $y]]
dict set branches register_port [list registers $register_root $register_port_pins \
    [list [$register_mux getName]/Y $core_root_pin]]
lappend tree_nets [[output_net $tap] getName]
puts [format "register port tap %5d registers" $count]

# ==============================================================================
# Register trees
# ==============================================================================

set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
clock_tree_synthesis \
    -clk_nets [get_nets $tree_nets] \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none \
    -no_inverters
unset_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
hang_spare_flops $spare_clocks $core_net
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Branch balance
# ==============================================================================

# Every branch is brought to the arrival of the latest one at the slow corner:
# partition pins with the partition's own insertion from its view, register
# groups by their mean, and the feedback pin as it is. Delay buffers go in at
# the head of each early branch, so the trunk itself is never slowed.
set clock_branches {}
dict for {name branch} $branches {
    dict set clock_branches $name [lreplace $branch 1 1 [[lindex $branch 1] getName]]
}
set arrivals [report_branches $clock_branches "as built" placement]
set clock_branches [balance_branches $clock_branches [tcl::mathfunc::max {*}[dict values $arrivals]] placement]

# The forwarded clocks follow: each north clock a margin after its
# partition's latest register, so that fast-corner hold at the neighbour's
# launch is covered, and the south clock a margin before the mean of the
# south port registers, for hold at the equalizer.
dict for {name branch} $forward_branches {
    dict set forward_branches $name [lreplace $branch 1 1 [[lindex $branch 1] getName]]
}
set forward_branches [balance_branches $forward_branches [forward_targets $forward_branches placement] placement]
set clock_branches [dict merge $clock_branches $forward_branches]

# Repair would otherwise buffer the long trunk and tap wires again and undo
# the balance, so the cells and their nets are kept as they stand.
protect_trunk
set_dont_touch [get_nets [list [$core_net getName] [$register_clock_net getName]]]
set_dont_touch [get_cells [lmap gate [dict values $forward_gates] {$gate getName}]]

# The branches go to the routing stage, which balances them again on the
# global routes.
set stream [open $::env(RESULTS_DIR)/clock_branches.tcl w]
puts $stream "# Generated by flow/top/cts.tcl"
puts $stream [list set clock_branches $clock_branches]
close $stream

global_connect
detailed_placement
check_placement

# ==============================================================================
# Timing with the tree
# ==============================================================================

# Port budgets count from the mean register arrival, which the constraints
# take from the tree once it is marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -hold \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
check_placement
estimate_parasitics -placement

# ==============================================================================
# Reports
# ==============================================================================

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

report_branches $clock_branches "after repair" placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.txt
report_stage_paths cts

report_clock_skew -digits 1
report_slack_summary

save_stage clock_tree

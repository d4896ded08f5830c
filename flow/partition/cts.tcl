# ------------------------------------------------------------------------------
# cts.tcl
# Partition clock tree, SRAM clock taps and repair
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree's long wires go on M5, whose resistance is well below the
# platform's clock estimate.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. They are taken off now and tapped from the
# register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            dict lappend sram_pins [$inst getName] $iterm
        }
    }
}
dict for {name iterms} $sram_pins {
    foreach iterm $iterms {
        $iterm disconnect
    }
}
puts "sram clock pins taken off: [llength [concat {*}[dict values $sram_pins]]] on [dict size $sram_pins] macros"

source $::env(FLOW_DIR)/common/spares.tcl
set spare_clocks [take_spare_flops_off_clock]

# ==============================================================================
# Register tree
# ==============================================================================

clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -no_inverters

estimate_parasitics -placement

# ==============================================================================
# SRAM clock taps
# ==============================================================================

# Each SRAM gets its own buffer, hung on the tree net whose arrival comes
# SRAM_CLOCK_OFFSET before the mean register arrival at the slow corner, less
# the buffer's own delay. Among the nets of that level the one nearest the
# macro's clock pin is taken. The early clock gives the SRAM inputs their
# 50 ps of hold without padding them with buffers.
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set owner [get_name [get_property $pin instance]]
    if {![dict exists $sram_pins $owner] && ![string match spare_g* $owner]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set tap_target [expr {$mean_arrival - $::env(SRAM_CLOCK_OFFSET) - $::env(SRAM_CLOCK_BUF_DELAY)}]

set tree_drivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(CTS_BUF_LIST) && $master ne $::env(CTS_ROOT_BUF)} {
        continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend tree_drivers [list [expr {abs($arrival - $tap_target)}] $inst]
}

# Drivers within 15 ps of the best match count as one level of the tree.
set nearest_gap [lindex [lsort -real -index 0 $tree_drivers] 0 0]
set tap_level {}
foreach driver $tree_drivers {
    if {[lindex $driver 0] <= $nearest_gap + 15.0} {
        lappend tap_level [lindex $driver 1]
    }
}

set tap_count 0
dict for {name iterms} $sram_pins {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best {}
    foreach inst $tap_level {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    set tap_net [[[lindex $best 1] findITerm Y] getNet]
    foreach iterm $iterms {
        $iterm connect $tap_net
    }

    # Outside the pin face, past the row halo
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    set pin_side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set buffer_x [expr {[ord::dbu_to_microns $pin_x] + $pin_side * 2.5}]
    set loads [lmap iterm $iterms {get_pins $name/[[$iterm getMTerm] getName]}]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUF) -load_pins $loads \
        -location [list $buffer_x [ord::dbu_to_microns $pin_y]] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    set_dont_touch $buffer
    incr tap_count
}
puts "sram clock taps: $tap_count, aimed at [format %.1f $tap_target] ps against a mean of [format %.1f $mean_arrival] ps"

hang_spare_flops $spare_clocks [[$block findBTerm clk] getNet]

global_connect
detailed_placement

# ==============================================================================
# Timing with the tree
# ==============================================================================

# Port budgets count from the mean register arrival, which the constraints
# take from the tree once it is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_setup_hold

detailed_placement
check_placement
estimate_parasitics -placement

# ==============================================================================
# Reports
# ==============================================================================

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

report_clock_arrivals $reports/cts_clock.txt

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_stage_paths cts

report_clock_skew -digits 1
report_slack_summary

save_stage cts

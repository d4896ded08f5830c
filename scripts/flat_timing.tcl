# ------------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of both levels through the PLL model
# ------------------------------------------------------------------------------

# Times in ps. One corner and one mode a session.

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out_dir  $::env(FLAT_OUT_DIR)
set name     ${mode}_$corner
set failures {}

file mkdir $out_dir

proc fail {text} {
    lappend ::failures $text
}

# ==============================================================================
# Libraries
# ==============================================================================

# The first library sets the units, so the macros' views come last.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# ==============================================================================
# Top-level wires estimated from the placement
# ==============================================================================

# Until the top level is routed its wires are estimated from the placed
# database, in a session of its own, because the flat session below links
# from Verilog without the layout.
if {[info exists ::env(FLAT_ESTIMATE_FROM)]} {
    read_db $::env(FLAT_ESTIMATE_FROM)
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
    puts "top-level wires estimated from $::env(FLAT_ESTIMATE_FROM)"
    exit 0
}

# ==============================================================================
# Design
# ==============================================================================

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design furling_acq

set partitions {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7}
foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
        puts "FAIL  $partition is linked as an empty box"
        exit 1
    }
}

proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $::partitions {
        read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
    }
}
read_parasitics

# Every net with a load must have its wires, apart from the tie cells'
# constants. A wire file that does not match its netlist would otherwise
# leave nets timed without wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_nets {}
foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} {
        continue
    }
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
        set pin [get_ports -quiet $driver]
    } elseif {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    if {![llength $pin]} {
        lappend bare_nets $driver
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare_nets $driver
    }
}
if {[llength $bare_nets]} {
    puts "FAIL  [llength $bare_nets] loaded nets have no wires, such as [lrange $bare_nets 0 4]"
    exit 1
}

puts "top level: $::env(FLAT_TOP_STAGE), netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts "partitions: netlist $::env(FLAT_PARTITION_NETLIST), parasitics $::env(FLAT_PARTITION_SPEF)"
if {$::env(FLAT_TOP_STAGE) ne "routed"} {
    puts "NOTE  the top level is not routed, so its wires and its clock tree are those of the placement"
}

# ==============================================================================
# Constraints
# ==============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The top's constraints see the partitions as blocks. Inside them the SRAMs
# have typical views only, which the partition's constraints derate by 10%,
# so the same derate is applied here.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The constraints ask for clock arrivals before the port loads are set, and the
# timer keeps each net's reduced model from then on, so the wires are read
# again.
read_parasitics

# A shorter period, for a run that must fail
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
    set clock_source [expr {$mode eq "func" ? "ref_clk" : "core_clk"}]
    create_clock -name $clock_source -period $::env(FLAT_PERIOD) [get_ports ref_clk]
    set_clock_uncertainty -setup 28 [get_clocks $clock_source]
    set_clock_uncertainty -hold 10 [get_clocks $clock_source]
    set_propagated_clock [get_clocks $clock_source]
    puts "NOTE  period shortened to $::env(FLAT_PERIOD) ps"
}

# ==============================================================================
# Whole design
# ==============================================================================

proc report_value {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        error "cannot read '$text'"
    }
    return $value
}

proc worst {side args} {
    set slack ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc show {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

set setup_wns [report_value {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
set hold_wns  [report_value {report_worst_slack -min -digits 3} {worst slack min (\S+)}]
set setup_tns [report_value {report_tns -max -digits 3} {tns max (\S+)}]
set hold_tns  [report_value {report_tns -min -digits 3} {tns min (\S+)}]

# ==============================================================================
# Clock periods
# ==============================================================================

# The PLL multiplies by one, so ref_clk, core_clk and every clock forwarded
# at an output port must all take the grade's period. A reference defined
# apart from the core clock would otherwise time the north ports across two
# periods. The generated clocks' periods are read after the first update.
if {![info exists ::env(FLAT_EXPECTED_PERIOD)] || ![string is double -strict $::env(FLAT_EXPECTED_PERIOD)]} {
    puts "FAIL  no expected period of the grade given"
    exit 1
}
set expected_period $::env(FLAT_EXPECTED_PERIOD)

set clock_lines {}
set family {}
foreach clock_name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set kind [expr {[get_property $clock is_generated] ? "generated" : "created"}]
    set forwarded 0
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {[llength $port] && [get_property $port direction] eq "output"} {
            set forwarded 1
        }
    }
    if {$forwarded || $clock_name in {core_clk ref_clk}} {
        dict set family $clock_name $period
        set role [expr {$forwarded ? "forwarded" : "core family"}]
    } else {
        set role "other"
    }
    lappend clock_lines [format "%-22s %10.3f  %-9s  %s" $clock_name $period $kind $role]
    puts "clock $clock_name period [format %.3f $period] ps ($kind, $role)"
}

set family_names [dict keys $family]
set forwarded_count [llength [lsearch -all -not -inline -regexp $family_names {^(core|ref)_clk$}]]
set required core_clk
if {$mode eq "func"} {
    lappend required ref_clk
}
foreach clock_name $required {
    if {$clock_name ni $family_names} {
        fail "no clock $clock_name in $::env(FLAT_SDC)"
    }
}
if {$forwarded_count != 9} {
    fail "$forwarded_count forwarded clocks, 9 expected"
}
dict for {clock_name period} $family {
    if {abs($period - $expected_period) > 0.001} {
        fail "clock $clock_name has a period of [format %.3f $period] ps, the grade's is $expected_period ps"
    }
}

# ==============================================================================
# Paths by level
# ==============================================================================

set register_clocks [all_registers -clock_pins]
set register_data   [all_registers -data_pins]
set partition_starts {}
set top_starts       {}
foreach pin $register_clocks {
    if {[string match u_sc*/* [get_full_name $pin]]} {
        lappend partition_starts $pin
    } else {
        lappend top_starts $pin
    }
}
set partition_ends {}
set top_ends       {}
foreach pin $register_data {
    if {[string match u_sc*/* [get_full_name $pin]]} {
        lappend partition_ends $pin
    } else {
        lappend top_ends $pin
    }
}
set top_starts [concat $top_starts [all_inputs]]
set top_ends   [concat $top_ends [all_outputs]]

set levels [list \
    "inside partitions"   $partition_starts $partition_ends \
    "top into partitions" $top_starts       $partition_ends \
    "partitions to top"   $partition_starts $top_ends \
    "top level"           $top_starts       $top_ends]

set lines {}
lappend lines "Flat timing, mode $mode, corner $corner, top level $::env(FLAT_TOP_STAGE)"
lappend lines "Constraints $::env(FLAT_SDC), grade period $expected_period ps"
lappend lines ""
lappend lines [format "%-22s %10s  %-9s  %s" "Clock" "period" "defined" "role"]
lappend lines {*}$clock_lines
lappend lines ""
lappend lines [format "%-22s %10s %10s" "Paths" "setup" "hold"]
foreach {label starts ends} $levels {
    set setup [worst max -from $starts -to $ends]
    set hold  [worst min -from $starts -to $ends]
    lappend lines [format "%-22s %10s %10s" $label [show $setup] [show $hold]]
}
lappend lines [format "%-22s %10s %10s" "all (worst slack)" [show $setup_wns] [show $hold_wns]]
lappend lines [format "%-22s %10s %10s" "all (total negative)" [show $setup_tns] [show $hold_tns]]

if {$setup_wns < 0} {
    fail "setup slack $setup_wns ps"
}
if {$hold_wns < 0} {
    fail "hold slack $hold_wns ps"
}

# ==============================================================================
# Feedback tap against the port registers
# ==============================================================================

# The PLL aligns its feedback pin with the reference, so the neighbours time
# the ports from the tap. In func the constraints of this run give every north
# and south port a second delay referenced to the tap, so the slacks below are
# the worse of the mean-arrival and the tap reference. The arrivals show how
# far the port registers stand from the tap.

proc arrival {pin {clock core_clk}} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc instance_of {pin} {
    get_full_name [get_property $pin instance]
}

proc register_arrivals {register_clocks} {
    set arrival_of {}
    foreach pin $register_clocks {
        if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set time [arrival $pin]
        if {$time ne ""} {
            dict set arrival_of [instance_of $pin] $time
        }
    }
    return $arrival_of
}

# Worst setup and hold of a port group and the arrivals of its registers
proc port_group {direction objects arrival_of} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $objects -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set registers [lmap path $paths { instance_of [get_property $path endpoint] }]
        set setup [worst max -from $objects]
        set hold  [worst min -from $objects]
    } else {
        set paths [find_timing_paths -to $objects -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set registers [lmap path $paths { instance_of [get_property $path startpoint] }]
        set setup [worst max -to $objects]
        set hold  [worst min -to $objects]
    }
    set arrivals {}
    foreach register [lsort -unique $registers] {
        if {[dict exists $arrival_of $register]} {
            lappend arrivals [dict get $arrival_of $register]
        }
    }
    return [list $setup $hold $arrivals]
}

set north_inputs {}
for {set k 0} {$k < 8} {incr k} {
    dict set north_inputs $k [get_ports "north_sc${k}_data\[*\] north_sc${k}_valid north_sc${k}_sof"]
}
set result_outputs [get_ports {south_valid south_dispersion[*] south_freq_offset[*] south_deskew[*] south_status[*]}]

# Both references must be in force in func: the mean register arrival, which
# the constraints resolve to the register clock pin nearest it, and the tap.
if {$mode eq "func"} {
    if {![info exists ::feedback_tap]} {
        fail "the constraints $::env(FLAT_SDC) give no port delays from the feedback tap"
    } else {
        lappend lines "" "Port reference: feedback tap [get_full_name $::feedback_tap]"
    }
    set mean_pin ""
    if {[info exists ::core_outside]} {
        set at [lsearch -exact $::core_outside -reference_pin]
        if {$at >= 0} {
            set reference [lindex $::core_outside $at+1]
            if {[catch {get_full_name $reference} mean_pin]} {
                set mean_pin $reference
            }
        }
    }
    if {$mean_pin eq ""} {
        fail "the constraints $::env(FLAT_SDC) give no port delays from the mean register arrival"
    } else {
        lappend lines "Port reference: mean register arrival, at $mean_pin"
    }
}

if {$mode eq "func"} {
    set arrival_of [register_arrivals $register_clocks]
    set all_arrivals [dict values $arrival_of]
    set tap [arrival [get_pins u_pll/fb_clk]]
    if {$tap eq "" || ![llength $all_arrivals]} {
        fail "no core_clk arrival at the feedback tap or the registers"
        set tap 0.0
        set all_arrivals 0.0
    }
    set reference [mean $all_arrivals]

    lappend lines ""
    lappend lines [format "%-22s %8s %8s %8s %6s" "Clock arrival" "mean" "min" "max" "count"]
    lappend lines [format "%-22s %8.1f %8s %8s %6d" "feedback tap" $tap "" "" 1]
    lappend lines [format "%-22s %8.1f %8.1f %8.1f %6d" "all registers" $reference \
        [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] [llength $all_arrivals]]

    set groups {}
    dict for {k objects} $north_inputs {
        dict set groups "north sc$k" [list input $objects]
    }
    dict set groups "south" [list output $result_outputs]

    set port_lines {}
    dict for {label entry} $groups {
        lassign [port_group {*}$entry $arrival_of] setup hold arrivals
        if {![llength $arrivals] || $setup eq "" || $hold eq ""} {
            fail "no timed path or register at the $label ports"
            continue
        }
        set registers_mean [mean $arrivals]
        lappend lines [format "%-22s %8.1f %8.1f %8.1f %6d" "$label registers" $registers_mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
        lappend port_lines [format "%-22s %8.1f %8.1f %8.1f" $label [expr {$registers_mean - $tap}] $setup $hold]
        if {$setup < 0 || $hold < 0} {
            fail "$label ports miss their budget: setup [show $setup], hold [show $hold] ps"
        }
    }

    lappend lines ""
    lappend lines [format "%-22s %8s %8s %8s" "Ports" "on tap" "setup" "hold"]
    lappend lines {*}$port_lines
}

# ==============================================================================
# Forwarded clocks in bypass
# ==============================================================================

# Each lane's inputs are timed against that lane's north clock and the
# results against the south clock, at their pins. The latency of each
# forwarded clock from ref_clk is what the neighbours' side needs.

# A larger north budget, for a run that must fail
if {$mode eq "bypass" && [info exists ::env(FLAT_NORTH_BUDGET)] && $::env(FLAT_NORTH_BUDGET) ne ""} {
    dict for {k objects} $north_inputs {
        set_input_delay -clock north_sc${k}_clk_out -max $::env(FLAT_NORTH_BUDGET) $objects
    }
    puts "NOTE  north budget raised to $::env(FLAT_NORTH_BUDGET) ps"
}

if {$mode eq "bypass"} {
    set arrival_of [register_arrivals $register_clocks]
    set forward_lines {}
    set lanes {}
    dict for {k objects} $north_inputs {
        dict set lanes "north sc$k" [list input $objects north_sc${k}_clk_out]
    }
    dict set lanes "south" [list output $result_outputs south_clk_out]
    dict for {label entry} $lanes {
        lassign $entry direction objects port_name
        set port [get_ports $port_name]
        set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
        set latency [arrival $driver]
        lassign [port_group $direction $objects $arrival_of] setup hold arrivals
        if {$latency eq "" || ![llength $arrivals] || $setup eq "" || $hold eq ""} {
            fail "no forwarded clock, timed path or register at the $label ports"
            continue
        }
        set registers_mean [mean $arrivals]
        lappend forward_lines [format "%-22s %9.1f %9.1f %8.1f %8.1f" $label $latency \
            [expr {$latency - $registers_mean}] $setup $hold]
        if {$setup < 0 || $hold < 0} {
            fail "$label ports miss their budget against $port_name: setup [show $setup], hold [show $hold] ps"
        }
    }
    lappend lines ""
    lappend lines [format "%-22s %9s %9s %8s %8s" "Lane" "latency" "late on" "setup" "hold"]
    lappend lines [format "%-22s %9s %9s %8s %8s" "" "ref_clk" "registers" "" ""]
    lappend lines {*}$forward_lines
}

# ==============================================================================
# Reports
# ==============================================================================

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/${name}_hold.rpt

lappend lines ""
if {[llength $failures]} {
    lappend lines {*}[lmap failure $failures { string cat "FAIL  " $failure }]
} else {
    lappend lines "PASS"
}
set stream [open $out_dir/$name.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

if {[llength $failures]} {
    puts "flat timing $name: FAIL"
    exit 1
}
puts "flat timing $name: PASS"

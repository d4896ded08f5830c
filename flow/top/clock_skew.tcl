# ------------------------------------------------------------------------------
# clock_skew.tcl
# Flat clock skew and insertion across both levels
# ------------------------------------------------------------------------------

# One corner a session. The top's netlist and parasitics are linked with
# the partition's routed netlist, whose parasitics are read for each copy, so
# every partition register is timed through its own tree. The core clock is
# counted from the PLL output in func mode.

set corner $::env(CORNERS)
set upper  [string toupper $corner]
set skew_limit      $::env(SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)

foreach file [list $::env(SKEW_TOP_NETLIST) $::env(SKEW_TOP_SPEF) \
                  $::env(SKEW_PARTITION_NETLIST) $::env(SKEW_PARTITION_SPEF)] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

define_corners $corner
foreach lib [concat $::env(${upper}_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(SKEW_PLL_LIB)] {
    read_liberty -corner $corner $lib
}
read_verilog $::env(SKEW_PARTITION_NETLIST)
read_verilog $::env(SKEW_TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ==============================================================================
# Parasitics
# ==============================================================================

read_spef $::env(SKEW_TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(TOP_PARTITION)" *] {get_full_name $cell}]]
if {![llength $partitions]} {
    error "no instance of $::env(TOP_PARTITION) in the top netlist"
}
foreach partition $partitions {
    read_spef -path $partition $::env(SKEW_PARTITION_SPEF)
}

# ==============================================================================
# Arrivals
# ==============================================================================

# Midway between the early and the late rising arrival, so that the derates
# of both sides count alike.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set root     [arrival [get_pins u_pll/clk_out]]
set feedback [arrival [get_pins u_pll/fb_clk]]

# The registers behind the result ports, which south_clk_out is built
# against, are listed as a group of their own as well.
set result_ports [get_ports {south_valid south_dispersion[*] south_freq_offset[*] south_deskew[*] south_status[*]}]
set south_registers {}
foreach cell [get_fanin -to $result_ports -startpoints_only -only_cells -flat] {
    dict set south_registers [get_full_name $cell] 1
}
if {![dict size $south_registers]} {
    error "no register drives the result ports"
}

set groups {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq "u_pll"} {
        continue
    }
    set group top
    foreach partition $partitions {
        if {[string first "$partition/" $name] == 0} {
            set group $partition
        }
    }
    if {[string match fake* [get_property $cell ref_name]]} {
        set group "$group sram"
    }
    dict lappend groups $group [arrival $pin]
    if {[dict exists $south_registers [get_full_name $cell]]} {
        dict lappend groups south_ports [arrival $pin]
    }
}
if {![dict exists $groups south_ports]} {
    error "no clock pin found on the south port registers"
}

# Forwarded clocks at their port buffers' outputs
set forwarded {}
foreach port [get_ports {north_sc*_clk_out south_clk_out}] {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    dict set forwarded [get_full_name $port] [arrival $driver]
}
if {[dict size $forwarded] != 9} {
    error "[dict size $forwarded] forwarded clock ports found, 9 expected"
}

# ==============================================================================
# Report
# ==============================================================================

set lines [list [format "%-16s %6s %8s %8s %8s %8s" group pins min mean max spread]]
set window [list $feedback]
set insertions {}
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] \
        [expr {$low - $root}] [expr {$mean - $root}] [expr {$high - $root}] [expr {$high - $low}]]
    if {$group in $partitions || $group eq "south_ports"} {
        lappend window $low $high
    }
    if {![string match "* sram" $group]} {
        lappend insertions $high
    }
}
set skew      [expr {[tcl::mathfunc::max {*}$window] - [tcl::mathfunc::min {*}$window]}]
set insertion [expr {[tcl::mathfunc::max {*}$insertions] - $root}]

lappend lines [format "%-16s %6d %8.1f" feedback 1 [expr {$feedback - $root}]]
dict for {name time} $forwarded {
    lappend lines [format "%-16s %6d %8.1f" $name 1 [expr {$time - $root}]]
}
lappend lines ""
lappend lines [format "%s: skew over partition registers, south port registers and feedback %.1f ps (limit %s), insertion %.1f ps (limit %s)" \
    $corner $skew $skew_limit $insertion $insertion_limit]

set stream [open $::env(SKEW_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

set failures {}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %s ps" $insertion $insertion_limit]
}
if {[llength $failures]} {
    error "clock skew check failed at $corner: [join $failures {, }]"
}
puts "clock skew check passed at $corner"

# ------------------------------------------------------------------------------
# load.tcl
# Corners, libraries and wire values for a stage
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/stage.tcl

define_corners {*}$::env(CORNERS)

# The first library sets the units, so the macros' views come last.
foreach corner $::env(CORNERS) {
    set corner_libs $::env([string toupper $corner]_LIB_FILES)
    foreach lib [concat $corner_libs $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# Clock arrival at the register and SRAM clock pins, midway between early and
# late, at each corner: insertion, spread and the SRAMs' lead.
proc report_clock_arrivals {file_name} {
    set block [ord::get_db_block]
    set lines {}
    foreach scene {slow fast} {
        set arrivals {}
        foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
            with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
            if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                continue
            }
            set inst [$block findInst [get_name [get_property $pin instance]]]
            set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
            dict lappend arrivals $kind [expr {($early + $late) / 2}]
        }
        set registers [dict get $arrivals register]
        set low  [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        lappend lines [format "%-5s registers %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
            $scene [llength $registers] $low $mean $high [expr {$high - $low}]]
        if {[dict exists $arrivals sram]} {
            set pins [dict get $arrivals sram]
            set low  [tcl::mathfunc::min {*}$pins]
            set high [tcl::mathfunc::max {*}$pins]
            lappend lines [format "%-5s sram pins %5d  min %6.1f  max %6.1f  early by %5.1f to %5.1f ps" \
                $scene [llength $pins] $low $high [expr {$mean - $high}] [expr {$mean - $low}]]
        }
    }
    set stream [open $file_name w]
    puts $stream [join $lines "\n"]
    close $stream
    puts [join $lines "\n"]
}

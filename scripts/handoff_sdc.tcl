# ------------------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one level and mode, resolved on the routed layout
# ------------------------------------------------------------------------------

# The project's constraints count the port budgets from the mean clock
# arrival of the registers, through the sign-off command's helper, which an
# integrator does not have. Read on the routed layout, the helper names the
# register clock pin nearest that mean, and write_sdc then gives every
# constraint with its value and that pin, in a file that needs nothing else.
#
# HANDOFF_SDC_STEP write: read the project's constraints, write them resolved
# to HANDOFF_SDC_WRITTEN and the slacks that they give to HANDOFF_SDC_SLACKS.
# HANDOFF_SDC_STEP check: read the resolved constraints in a fresh session and
# fail unless every port and the level as a whole have the same slacks.
#
# Both corners are loaded in one session, as in the flow, so that the helper
# picks the pin nearest the mean at both.

set step $::env(HANDOFF_SDC_STEP)
if {$step ni {write check}} {
    puts "FAIL  unknown step $step"
    exit 1
}

# ==============================================================================
# Libraries and layout
# ==============================================================================

define_corners slow fast

# The first library sets the units, so the macros' views come last.
foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_SDC_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(HANDOFF_SDC_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_SDC_DEF)

set ::clock_tree_built 1
if {$step eq "write"} {
    read_sdc $::env(HANDOFF_SDC)
} else {
    read_sdc $::env(HANDOFF_SDC_WRITTEN)
}
read_spef $::env(HANDOFF_SDC_SPEF)

# ==============================================================================
# Slacks
# ==============================================================================

# Each port's worst setup and hold slack over both corners, then the level's
# worst slacks and total negative slack, in ps.
proc slack_value {value} {
    if {$value eq "INF" || $value eq "-INF"} {
        return $value
    }
    return [format "%.2f" $value]
}

proc slacks {} {
    set lines {}
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        lappend lines [list port $port [slack_value [get_property $object slack_max]] \
                           [slack_value [get_property $object slack_min]]]
    }
    lappend lines [list level worst [reported report_worst_slack max] [reported report_worst_slack min]]
    lappend lines [list level tns [reported report_tns max] [reported report_tns min]]
    return $lines
}

# The figure that a report command prints for one path type
proc reported {command type} {
    with_output_to_variable text [list $command -$type -digits 2]
    if {![regexp {(-?[0-9.]+|-?INF)\s*$} [string trim $text] -> value]} {
        puts "FAIL  unreadable output of $command -$type: $text"
        exit 1
    }
    return $value
}

set measured [slacks]

if {$step eq "write"} {
    write_sdc -no_timestamp $::env(HANDOFF_SDC_WRITTEN)
    set stream [open $::env(HANDOFF_SDC_SLACKS) w]
    foreach line $measured {
        puts $stream $line
    }
    close $stream
    puts "written: $::env(HANDOFF_SDC_WRITTEN), [llength $measured] slack lines"
    exit 0
}

# ==============================================================================
# Check
# ==============================================================================

set stream [open $::env(HANDOFF_SDC_SLACKS)]
set expected {}
foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 4 || [lindex $line 0] ni {port level}} {
        puts "FAIL  unreadable slack line: $line"
        exit 1
    }
    lappend expected $line
}
close $stream

set failures {}
if {[llength $expected] != [llength $measured]} {
    lappend failures "[llength $measured] slack lines against [llength $expected]"
}
foreach want $expected have $measured {
    if {$want ne $have} {
        lappend failures "[lrange $have 0 1]: setup and hold [lrange $have 2 3] ps against [lrange $want 2 3]"
    }
}

# The grade's folder and the file
set written [file join {*}[lrange [file split $::env(HANDOFF_SDC_WRITTEN)] end-1 end]]
set ports [llength [lsearch -all -index 0 $measured port]]
if {[llength $failures]} {
    puts "FAIL  $written: [llength $failures] slacks differ from the project's\
          constraints, such as [join [lrange $failures 0 2] {; }]"
    exit 1
}
puts "PASS  $written: the slacks of all $ports ports and of the level equal\
      those of the project's constraints at both corners"

# ------------------------------------------------------------------------------
# stage.tcl
# Stage helpers shared by both levels
# ------------------------------------------------------------------------------

# ==============================================================================
# Database
# ==============================================================================

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use $::env(SWAP_DONT_USE)
    # The hooks that the flow names for the level (the partition's power
    # test) run after the constraints in every stage, since their settings
    # end with the session.
    if {[info exists ::env(CONSTRAINT_HOOKS)]} {
        foreach hook $::env(CONSTRAINT_HOOKS) {
            source $hook
        }
    }
}

proc save_stage {name} {
    write_db  $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ==============================================================================
# Placement and repair
# ==============================================================================

proc place_global {} {
    set placement_options [list -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)]
    if {$::env(GPL_TIMING_DRIVEN)} {
        lappend placement_options -timing_driven
    }
    if {$::env(GPL_ROUTABILITY_DRIVEN)} {
        lappend placement_options -routability_driven
    }
    global_placement {*}$placement_options
    save_stage global_place
}

# Repair buffers come from the lowest threshold allowed. A north input path
# must be slow enough at FF for its hold budget and fast enough at SS for its
# setup budget, and the RVT buffers' larger spread between the corners left
# no window at 888.889 ps.
proc repair_setup_hold {} {
    set slow_buffers {}
    foreach cell [get_lib_cells */BUF*_ASAP7_75t_R] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend slow_buffers $cell
        }
    }
    set_dont_use $slow_buffers
    repair_timing -setup -hold \
        -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -repair_tns $::env(TNS_END_PERCENT)
    unset_dont_use $slow_buffers
}

# ==============================================================================
# Reports
# ==============================================================================

# Worst paths of a stage into the reports folder: setup at the slow corner,
# hold at the fast one, and hold at the slow one where asked
proc report_stage_paths {stage {slow_hold 1}} {
    set reports $::env(RESULTS_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > $reports/${stage}_setup_slow.txt
    report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_hold_fast.txt
    if {$slow_hold} {
        report_checks -path_delay min -scenes slow -group_path_count 20 -digits 1 \
            > $reports/${stage}_hold_slow.txt
    }
}

proc report_slack_summary {{hold_tns 0}} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    if {$hold_tns} {
        report_tns -min -digits 1
    }
    report_design_area
}

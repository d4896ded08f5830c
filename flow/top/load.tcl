# ------------------------------------------------------------------------------
# load.tcl
# Top-level corners, libraries and stage helpers
# ------------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)

# The first library sets the units, so the macros' views come last.
foreach corner $::env(CORNERS) {
    set upper [string toupper $corner]
    foreach lib [concat $::env(${upper}_LIB_FILES) $::env(TOP_${upper}_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

proc read_layout_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(TOP_MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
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

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ------------------------------------------------------------------------------
# floorplan.tcl
# Floorplan steps shared by both levels
# ------------------------------------------------------------------------------

proc read_layout_libraries {macro_lefs} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $macro_lefs] {
        read_lef $lef
    }
}

# Tracks on the cells' grid
proc make_cell_tracks {} {
    make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
    }
    make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
    make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
}

proc place_taps {} {
    tapcell -distance 25 \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master $::env(TAP_CELL_NAME) \
        -halo_width_x $::env(MACRO_ROWS_HALO_X) \
        -halo_width_y $::env(MACRO_ROWS_HALO_Y)
}

# Pins at the places that the footprint script chose
proc place_footprint_pins {} {
    global footprint
    foreach pin $footprint(pins) {
        lassign $pin name layer x y
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

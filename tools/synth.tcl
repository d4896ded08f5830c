# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level to a gate netlist
# ------------------------------------------------------------------------------

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_DIR)

set_thread_count $env(SYNTH_THREADS)

# Libraries
# The first library sets the units, so the macros' views come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Sources
set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
foreach param $env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $param
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_FILES)

# Registers
# Sign-off's RTL check pairs registers by name, so none may be joined, dropped
# or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
set sdc_dir_options {}
foreach dir $env(SYNTH_SDC_DIRS) {
    lappend sdc_dir_options -read_dir $dir
}
foreach sdc $env(SYNTH_SDC) {
    read_sdc {*}$sdc_dir_options $sdc
}

# Synthesis aims 5% past the layout's late derate, which its wire estimate
# otherwise leaves a few picoseconds short on the adder trees.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -stages $out_dir/stages

# Reports
report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt
report_estimate               > $out_dir/synth_estimate.txt

write_netlist $out_dir/synth.v

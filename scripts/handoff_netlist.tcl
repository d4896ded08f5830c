# ------------------------------------------------------------------------------
# handoff_netlist.tcl
# Links a netlist and writes it back flat
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(PLL_LEF)] {
    read_lef $lef
}

foreach netlist $::env(LINK_NETLISTS) {
    read_verilog $netlist
}
link_design furling_acq

set block [ord::get_db_block]
puts "linked: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_verilog $::env(LINK_OUTPUT)

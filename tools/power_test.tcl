# ------------------------------------------------------------------------------
# power_test.tcl
# Layout hook: placement and repairs price the power of a test of the ports
# ------------------------------------------------------------------------------

# Sourced after the constraints in every partition stage. POWER_TEST_VCD is a
# VCD of the whole bench, and POWER_TEST_SCOPE the partition's instance in it,
# whose port activity the router plays (2,048 cycles at most) in place of its
# own estimate of activity. The setting ends with the session.
if {![file exists $::env(POWER_TEST_VCD)]} {
    error "power test: no VCD at $::env(POWER_TEST_VCD)"
}
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)

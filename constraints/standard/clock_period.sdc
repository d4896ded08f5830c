# ------------------------------------------------------------------------------
# clock_period.sdc
# Core clock family at the standard grade
# ------------------------------------------------------------------------------

# Times in ps. ref_clk, core_clk in func and bypass and the forwarded clocks
# all take this period, since the PLL multiplies by one.
set core_period 941.176

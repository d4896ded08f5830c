# acq_subcarrier_b: the subcarrier acquisition partition in outline B, the 120 um strip

kind = "block"
kit = "asap7"
cells = 50000                       # ceiling basis: twice the planned 25,000 cells

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% core-rail limit; the top level has 2%

[routing]
top_layer = "M5"                    # M6 and M7 belong to the top level, M8 and M9 to power
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 2.5

# The partition sees the same clock in functional and PLL bypass operation, so its mode func covers both.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176                # 1.0625 GHz
uncertainty_ns = [0.010, 0.028]     # hold, setup

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[goal]]
figure = "die_area_um2"             # the base outline's core area at 52% routed utilization, laid out lower and wider
max = 11700

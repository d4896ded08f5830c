# furling_acq_b: the subcarrier acquisition subsystem, top level, in outline B

kind = "block"
kit = "asap7"
cells = 28000                       # ceiling basis: twice the planned 14,000 cells of the top level's own logic

[limits]
ir_drop_pct = 2.0                   # the top level's share of the 3% core-rail limit, and the PLL rail's whole limit

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.deskew_pll = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bypass"]
period_ns = 0.941176                # 1.0625 GHz
uncertainty_ns = [0.010, 0.028]     # hold, setup; setup covers PLL jitter

[[timing.clock]]
name = ["ref_clk"]
modes = ["func", "bypass"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028]
optional = true                     # in func it clocks only the PLL reference pin

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bypass"]
period_ns = 4.0                     # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Forwarded core clock: the neighbours' boundary registers use it in bypass
[[timing.clock]]
name = ["north_sc*_clk_out", "south_clk_out"]
modes = ["func", "bypass"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028]
optional = true                     # until the forwarded clock ports exist

[[timing.clock]]
name = ["north_sc*_clk_out", "south_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]
optional = true

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["north_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["north_*"]
modes = ["bypass"]
input_ns = [0.0, 0.376]
against = "pin"                     # from the edge of the lane's north_sc<k>_clk_out at its pin, which the demultiplexer uses in bypass

[[timing.port]]
name = ["south_*"]
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["south_*"]
modes = ["bypass"]
output_ns = [0.0, 0.424]
against = "pin"                     # from the edge of south_clk_out at its pin, which the equalizer uses in bypass

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bypass"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_acquisition_cycles"  # from the workload's line FIGURE acquisition_cycles N
max = 2048

[[goal]]
figure = "die_area_um2"             # the outline of partitions sized at 52% routed utilization, at the host's height
max = 114000

[[goal]]
figure = "die_height_um"            # the height that the host's demultiplexer and equalizer leave
max = 120.0

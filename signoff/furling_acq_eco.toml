# ------------------------------------------------------------------------------
# furling_acq_eco.toml
# Sign-off configuration of release 1.3: the top level with the metal-only
# ECO that adds the held flag from spare cells, made on release 1.2's routed
# database
# ------------------------------------------------------------------------------

include  = "signoff/furling_acq.limits.toml"
design   = "eco/held_flag/design.json"
patience = 4

# The equivalence checks compare the final netlist with the patched RTL,
# resynthesized as release 1.2 was synthesized.
[files]
synth = "build/eco/held_flag/synth/synth.v"
def   = "build/eco/held_flag/final.def"
gds   = "build/eco/held_flag/final.gds"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "acq_subcarrier"
lef  = "build/acq_subcarrier/views/acq_subcarrier.lef"
gds  = "build/acq_subcarrier/final.gds"
lib  = { slow = "build/acq_subcarrier/views/acq_subcarrier_ss.lib", typical = "build/acq_subcarrier/views/acq_subcarrier_tt.lib", fast = "build/acq_subcarrier/views/acq_subcarrier_ff.lib" }

[[macro]]
name  = "deskew_pll"
lef   = "views/deskew_pll.lef"
lib   = { slow = "views/deskew_pll_ss.lib", typical = "views/deskew_pll_tt.lib", fast = "views/deskew_pll_ff.lib" }
model = ["build/eco/held_flag/src/tb/models/deskew_pll_model.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/held_flag/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/held_flag/src/tb/models/fakeram_256x64.sv"]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/furling_acq_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/furling_acq_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/furling_acq_shift.sdc"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ==============================================================================
# Crossings
# ==============================================================================

# Each partition releases its rst_n through its own two-flop synchronizer,
# which the partition's own crossing check covers. At this level the
# partition is a hardened block, so its pin is the end of the path.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "u_pll.lock"]
to     = ["u_sc*.rst_n"]
modes  = ["func", "bypass"]
reason = "each partition synchronizes its own reset, as its own sign-off shows"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n", "u_pll.lock"]
modes  = ["func", "bypass"]
reason = "asserted asynchronously at the pins, or by the PLL losing lock, and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode holds every synchronized reset inactive during shift"

[[crossing]]
scheme = "static"
from   = ["pll_bypass", "scan_mode"]
reason = "mode pins change only while both resets are asserted"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan_in moves only in shift, where scan_en selects it; in func and bypass scan_en holds every scan flop on its functional input"

# Register port: four-phase level handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_regs.request", "u_spine.u_regs.core_ack"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_write", "reg_wdata"]
reason = "the host holds them from the rising request until the acknowledge, and the core samples them only on the access that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_regs.read_data"]
to     = ["u_spine.u_regs.reg_rdata"]
reason = "the core holds the read word while its acknowledge is high, and the register side captures it on the synchronized acknowledge"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register data bus is 32 bits wide, and no writable register holds more than 16"

# ==============================================================================
# Shift-mode port budgets
# ==============================================================================

# The scan clock runs at 10 ns, so every port gets 3 ns outside the chip in
# shift. The functional ports only hold the scan flops' functional inputs
# constrained there.
[[timing.port]]
name     = ["scan_*", "north_*", "reg_*"]
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_*", "south_*", "reg_*"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

# ==============================================================================
# Register port bench
# ==============================================================================

# Sweeps a core reset over every point of a register handshake, which the
# main bench's model-driven host cannot place as finely.
[[extra_bench]]
top      = "furling_acq_regs_tb"
files    = ["build/eco/held_flag/src/tb/furling_acq_regs_tb.sv"]
plusargs = ["+test=regs"]

# ==============================================================================
# ECO
# ==============================================================================

# Release 1.2's routed top is the start. The ECO takes spare cells that the
# base layers already hold and changes only their connections, so the cells,
# their places and fill, the pins, the outline and the clock tree must stay
# as they were, and so must every layer from V5 up: the fix is routed on M1
# to M5, and M6 and above carry the partitions' report buses, the clock
# trunk and the power straps.
[frozen]
start  = "build/furling_acq/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 is release 1.2's routed top level with a metal-only ECO from its spare cells"

# The ECO's own targets, each derived in the ECO's targets document
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 21

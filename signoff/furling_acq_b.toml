# ------------------------------------------------------------------------------
# furling_acq_b.toml
# Sign-off configuration of the top level in outline B
# ------------------------------------------------------------------------------

include  = "signoff/furling_acq_b.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/b/furling_acq/synth.v"
def   = "build/b/furling_acq/final.def"
gds   = "build/b/furling_acq/final.gds"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "acq_subcarrier"
lef  = "build/b/acq_subcarrier/views/acq_subcarrier.lef"
gds  = "build/b/acq_subcarrier/final.gds"
lib  = { slow = "build/b/acq_subcarrier/views/acq_subcarrier_ss.lib", typical = "build/b/acq_subcarrier/views/acq_subcarrier_tt.lib", fast = "build/b/acq_subcarrier/views/acq_subcarrier_ff.lib" }
# The partition's own run at this grade, whose verdict and power this level takes
report = "build/b/signoff/acq_subcarrier_b/report.json"

[[macro]]
name  = "deskew_pll"
lef   = "views/deskew_pll.lef"
lib   = { slow = "views/deskew_pll_ss.lib", typical = "views/deskew_pll_tt.lib", fast = "views/deskew_pll_ff.lib" }
model = ["tb/models/deskew_pll_model.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/standard/furling_acq_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/standard/furling_acq_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/standard/furling_acq_shift.sdc"]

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
from   = ["reg_addr", "reg_wdata"]
reason = "the host holds them from the rising request until the acknowledge, and the core samples them only on the access that the synchronized request enables"

# reg_write also enables reg_rdata's load in its own domain, so only its
# captures in the core are named.
[[crossing]]
scheme = "qualified"
from   = ["reg_write"]
to     = ["u_spine.u_regs.freq", "u_spine.u_regs.held", "u_spine.u_regs.read_data", "u_spine.u_regs.window_start"]
reason = "the host holds it from the rising request until the acknowledge, and the core samples it only on the access that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_regs.read_data"]
to     = ["u_spine.u_regs.reg_rdata"]
reason = "read_data has no core reset and changes only at a read access; the register side captures it on a read's synchronized acknowledge within 3 reg_clk edges (12 ns) of that access, and the core makes its next access only after the request has fallen and risen again, or after a core reset of at least 16 cycles and its two synchronizers, over 17 ns later"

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
files    = ["tb/furling_acq_regs_tb.sv"]
plusargs = ["+test=regs"]

# A read whose acknowledge is in flight when a core reset of the minimum
# length begins, at every core cycle from the access to past the capture, and
# writes acknowledged after a core reset, against the last read data
[[extra_bench]]
top      = "furling_acq_read_reset_tb"
files    = ["tb/furling_acq_read_reset_tb.sv"]
plusargs = ["+test=read_reset"]

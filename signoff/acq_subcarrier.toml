# ------------------------------------------------------------------------------
# acq_subcarrier.toml
# Sign-off configuration of the subcarrier partition
# ------------------------------------------------------------------------------

include = "signoff/acq_subcarrier.limits.toml"
design  = "designs/acq_subcarrier.json"

[files]
synth = "build/acq_subcarrier/synth.v"
def   = "build/acq_subcarrier/final.def"
gds   = "build/acq_subcarrier/final.gds"

# ==============================================================================
# Macros
# ==============================================================================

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
sdc  = ["constraints/standard/acq_subcarrier_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/standard/acq_subcarrier_shift.sdc"]

# ==============================================================================
# Port budgets
# ==============================================================================

# Derived from the top level's budgets in the specification, section on timing
# budgets. Setup adds the top's buffer and wire delay and the later of the
# feedback tap with the derates on the top's part of the tap and register
# branches (func) and the lane's north clock (bypass), hold takes off the
# largest lateness and the same derates at FF. Nothing in them depends on the
# period, so both grades judge the partition against the budgets that its
# constraints hold, and the hand-off gives them for each grade.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = ["sc_*", "scan_in*"]
input_ns = [-0.069, 0.497]

[[timing.port]]
name     = ["cfg_*"]
input_ns = [-0.085, 0.370]

[[timing.port]]
name      = ["rpt_*", "scan_out*"]
output_ns = [-0.095, 0.345]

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

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin and released by the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode holds the synchronized reset inactive during shift"

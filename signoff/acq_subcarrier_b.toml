# ------------------------------------------------------------------------------
# acq_subcarrier_b.toml
# Sign-off configuration of the subcarrier partition in outline B
# ------------------------------------------------------------------------------

include = "signoff/acq_subcarrier_b.limits.toml"
design  = "designs/acq_subcarrier.json"

[files]
synth = "build/b/acq_subcarrier/synth.v"
def   = "build/b/acq_subcarrier/final.def"
gds   = "build/b/acq_subcarrier/final.gds"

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
sdc  = ["constraints/standard/acq_subcarrier_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/standard/acq_subcarrier_b_shift.sdc"]

# ==============================================================================
# Port budgets
# ==============================================================================

# Derived from the top level's budgets in the specification, section on timing
# budgets, as the base outline's are. The north budgets stand for B's
# insertion (specification, section on outline B). The configuration and
# report budgets carry the repeated wire across three of B's wider
# partitions, 339 um, at the base's rate: 251 ps against the base's 220, as
# B's constraints hold them.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = ["sc_*", "scan_in*"]
input_ns = [-0.069, 0.497]

[[timing.port]]
name     = ["cfg_*"]
input_ns = [-0.085, 0.401]

[[timing.port]]
name      = ["rpt_*", "scan_out*"]
output_ns = [-0.095, 0.376]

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

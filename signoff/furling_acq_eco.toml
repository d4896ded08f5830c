# ------------------------------------------------------------------------------
# furling_acq_eco.toml
# Sign-off configuration of release 1.1: the top level with the functional
# ECO that holds the last good results, made on release 1.0's routed database
# ------------------------------------------------------------------------------

include  = "signoff/furling_acq.limits.toml"
design   = "eco/hold_last_good/design.json"
patience = 4

# The equivalence checks compare the final netlist with the patched RTL,
# resynthesized as release 1.0 was synthesized.
[files]
synth = "build/eco/hold_last_good/synth/synth.v"
def   = "build/eco/hold_last_good/final.def"
gds   = "build/eco/hold_last_good/final.gds"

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
model = ["build/eco/hold_last_good/src/tb/models/deskew_pll_model.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/hold_last_good/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/hold_last_good/src/tb/models/fakeram_256x64.sv"]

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
files    = ["build/eco/hold_last_good/src/tb/furling_acq_regs_tb.sv"]
plusargs = ["+test=regs"]

# ==============================================================================
# ECO
# ==============================================================================

[frozen]
start  = "build/furling_acq/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is release 1.0's routed top level with the functional ECO that holds the last good results, and the cells listed are the gates that the ECO left dead"
# Removed cells, written by eco/scripts/frozen_except.py from the ECO's removal list
except = [
    # 232 next-state gates of the south result registers, replaced by the copied cones
    "_16009_",
    "_16011_",
    "_16013_",
    "_16015_",
    "_16017_",
    "_16019_",
    "_16021_",
    "_16023_",
    "_16025_",
    "_16027_",
    "_16029_",
    "_16031_",
    "_16033_",
    "_16035_",
    "_16037_",
    "_16039_",
    "_16043_",
    "_16045_",
    "_16047_",
    "_16049_",
    "_16051_",
    "_16053_",
    "_16055_",
    "_16057_",
    "_16059_",
    "_16061_",
    "_16064_",
    "_16066_",
    "_16068_",
    "_16070_",
    "_16072_",
    "_16074_",
    "_16076_",
    "_16078_",
    "_16080_",
    "_16082_",
    "_16084_",
    "_16086_",
    "_16088_",
    "_16090_",
    "_24753_",
    "_24755_",
    "_24757_",
    "_24759_",
    "_24761_",
    "_24763_",
    "_24765_",
    "_24767_",
    "_24769_",
    "_24771_",
    "_24773_",
    "_24775_",
    "_24777_",
    "_24779_",
    "_24781_",
    "_24783_",
    "_24785_",
    "_24787_",
    "_24789_",
    "_24791_",
    "_24793_",
    "_24795_",
    "_24797_",
    "_24799_",
    "_24801_",
    "_24803_",
    "_24805_",
    "_24807_",
    "_24809_",
    "_24811_",
    "_24813_",
    "_24815_",
    "_24817_",
    "_24819_",
    "_24821_",
    "_24823_",
    "_24825_",
    "_24827_",
    "_24829_",
    "_24831_",
    "_24833_",
    "_24835_",
    "_24837_",
    "_24839_",
    "_24841_",
    "_24843_",
    "_24845_",
    "_24847_",
    "_24849_",
    "_24851_",
    "_24853_",
    "_24855_",
    "_24857_",
    "_24859_",
    "_24861_",
    "_24863_",
    "_24865_",
    "_24867_",
    "_24869_",
    "_24871_",
    "_24873_",
    "_24875_",
    "_24877_",
    "_24879_",
    "_24881_",
    "_24883_",
    "_24885_",
    "_24887_",
    "_24889_",
    "_24891_",
    "_24893_",
    "_24895_",
    "_24897_",
    "_24899_",
    "_24901_",
    "_24903_",
    "_24905_",
    "_24907_",
    "_24909_",
    "_24911_",
    "_24913_",
    "_24915_",
    "_24917_",
    "_24919_",
    "_24921_",
    "_24923_",
    "_24925_",
    "_24927_",
    "_24929_",
    "_24931_",
    "_24933_",
    "_24935_",
    "_24937_",
    "_24939_",
    "_24941_",
    "_24943_",
    "_24945_",
    "_24947_",
    "_24949_",
    "_24951_",
    "_24953_",
    "_24955_",
    "_24957_",
    "_24959_",
    "_24961_",
    "_24963_",
    "_24965_",
    "_24967_",
    "_24969_",
    "_24971_",
    "_24973_",
    "_24975_",
    "_24977_",
    "_24979_",
    "_24981_",
    "_24983_",
    "_24985_",
    "_24987_",
    "_24989_",
    "_24991_",
    "_24993_",
    "_24995_",
    "_24997_",
    "_24999_",
    "_25001_",
    "_25003_",
    "_25005_",
    "_25007_",
    "_25009_",
    "_25011_",
    "_25013_",
    "_25015_",
    "_25017_",
    "_25019_",
    "_25021_",
    "_25023_",
    "_25025_",
    "_25027_",
    "_25029_",
    "_25031_",
    "_25033_",
    "_25035_",
    "_25037_",
    "_25039_",
    "_25041_",
    "_25043_",
    "_25045_",
    "_25047_",
    "_25049_",
    "_25051_",
    "_25053_",
    "_25055_",
    "_25057_",
    "_25059_",
    "_25061_",
    "_25063_",
    "_25065_",
    "_25067_",
    "_25069_",
    "_25071_",
    "_25073_",
    "_25075_",
    "_25077_",
    "_25079_",
    "_25081_",
    "_25083_",
    "_25085_",
    "_25087_",
    "_25089_",
    "_25091_",
    "_25093_",
    "_25095_",
    "_25097_",
    "_25099_",
    "_25101_",
    "_25103_",
    "_25105_",
    "_25107_",
    "_25109_",
    "_25111_",
    "_25113_",
    "_25115_",
    "_25117_",
    "_25119_",
    "_25121_",
    "_25123_",
    "_25125_",
    "_25127_",
    "_25129_",
    "_25131_",
    "_25133_",
    "_25135_",
    # 64 hold buffers on the old next-state and select nets, dead with the gates they fed
    "hold12520",
    "hold12522",
    "hold12524",
    "hold12526",
    "hold12527",
    "hold12530",
    "hold12548",
    "hold12561",
    "hold12575",
    "hold12576",
    "hold12577",
    "hold12584",
    "hold12586",
    "hold12605",
    "hold12608",
    "hold12620",
    "hold12623",
    "hold12624",
    "hold12627",
    "hold12629",
    "hold12632",
    "hold12633",
    "hold12634",
    "hold12635",
    "hold12643",
    "hold12644",
    "hold12646",
    "hold12647",
    "hold12648",
    "hold12652",
    "hold12661",
    "hold12663",
    "hold12664",
    "hold12698",
    "hold12702",
    "hold12704",
    "hold12736",
    "hold12753",
    "hold12760",
    "hold12768",
    "hold12769",
    "hold12773",
    "hold12782",
    "hold12787",
    "hold12790",
    "hold12792",
    "hold12797",
    "hold12798",
    "hold12811",
    "hold6936",
    "hold6982",
    "hold6984",
    "hold6987",
    "hold6988",
    "hold6990",
    "hold6992",
    "hold6993",
    "hold6997",
    "hold6999",
    "hold7001",
    "hold7002",
    "hold7003",
    "hold7275",
    "hold7849",
    # 50 repair buffers of the old select, reset and data nets, dead with the gates they fed
    "load_slew10159",
    "load_slew10160",
    "load_slew10161",
    "load_slew10162",
    "load_slew10163",
    "load_slew10164",
    "load_slew10165",
    "load_slew11003",
    "load_slew11220",
    "load_slew11221",
    "load_slew11224",
    "load_slew11225",
    "load_slew11226",
    "load_slew11231",
    "load_slew11232",
    "load_slew11233",
    "load_slew11234",
    "load_slew11235",
    "load_slew11381",
    "load_slew11415",
    "load_slew11416",
    "load_slew11417",
    "load_slew11418",
    "load_slew11419",
    "load_slew11624",
    "load_slew11625",
    "load_slew11762",
    "load_slew11771",
    "load_slew11772",
    "load_slew11795",
    "load_slew11890",
    "load_slew11898",
    "rebuffer2459",
    "rebuffer3189",
    "rebuffer3190",
    "rebuffer3191",
    "rebuffer3192",
    "rebuffer3193",
    "rebuffer3195",
    "rebuffer3199",
    "rebuffer3269",
    "rebuffer3271",
    "rebuffer4184",
    "rebuffer4185",
    "rebuffer4259",
    "rebuffer4260",
    "rebuffer4261",
    "rebuffer4262",
    "rebuffer4295",
    "rebuffer4296",
    # 3 select gates that fed only the old next-state gates
    "_16007_",
    "_16040_",
    "_16041_",
]
# End of the removed cells

# The ECO's own targets, each a ceiling derived from the patch in the ECO's
# targets document
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 355

[[goal]]
figure = "cells_removed"
max    = 349

[[goal]]
figure = "nets_rerouted"
max    = 1692

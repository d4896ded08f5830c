# ------------------------------------------------------------------------------
# common.mk
# Flow settings shared by the levels, by stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Platform
# ==============================================================================

export PLATFORM     = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Synthesis maps to these thresholds alone. The first gives the flops and
# the clock buffers.
export ASAP7_USE_VT = RVT LVT

# The threshold swap stages may also give SLVT. Its views are loaded in every
# layout stage, so that a swapped database reads anywhere, and its cells stay
# dont_use outside the swap.
export SWAP_VT       = SLVT
export SWAP_DONT_USE = *_ASAP7_75t_SL
LAYOUT_VT            = $(ASAP7_USE_VT) $(SWAP_VT)

vt_tag = $(patsubst %VT,%,$(1))

export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF   = $(foreach vt,$(LAYOUT_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SC_GDS          = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

export ADDITIONAL_LEFS = $(LEF_DIR)/fakeregfile_64x64.lef \
                         $(LEF_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib \
                         $(LIB_DIR)/fakeram_256x64.lib

# $(call corner_libs,SS|FF|TT,THRESHOLDS)
corner_libs = $(foreach vt,$(2), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SYNTH_SLOW_LIB_FILES     = $(strip $(call corner_libs,SS,$(ASAP7_USE_VT)))
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(strip $(call corner_libs,SS,$(LAYOUT_VT)))
export FAST_LIB_FILES    = $(strip $(call corner_libs,FF,$(LAYOUT_VT)))
export TYPICAL_LIB_FILES = $(strip $(call corner_libs,TT,$(LAYOUT_VT)))

export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Cells that congest the rows, and DFFHQx4, which has no scan twin
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ==============================================================================
# Speed grade
# ==============================================================================

# The layouts are closed at the 1,125 MHz grade (constraints/fast), which
# also covers the standard grade's longer period with the same port budgets.
# Each grade's clock_period.sdc is the one place that sets the period.
GRADE            ?= fast
GRADE_PERIOD_SDC  = constraints/$(GRADE)/clock_period.sdc

# Synthesis keeps the standard grade's constraints, so the netlist is sized
# as release 1.2's and the layout closes the gap, thresholds first.
SYNTH_GRADE ?= standard

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HIERARCHICAL = 0

# ==============================================================================
# Floorplan
# ==============================================================================

export PLACE_SITE       = asap7sc7p5t
export CORE_UTILIZATION = 52

# Growth from the synthesized to the routed cell area, as measured on the
# first routed partition (4,323 um² routed against 3,642 um² synthesized)
export CORE_GROWTH = 1.19
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R

export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export IO_PLACER_H = M4
export IO_PLACER_V = M3

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED                = 1

# Spare cells, one group as kind:cell:count. Every spare input is held low
# through the group's own tie cells, each with at most SPARE_TIE_FANOUT
# inputs. The kit has no two-input multiplexer, so the mux kind is an AO22
# with a spare inverter of its group on the select.
export SPARE_GROUP      = inv:INVx2_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:1 nand:NAND2x1_ASAP7_75t_R:1 \
                          nor:NOR2x1_ASAP7_75t_R:1 aoi:AOI22x1_ASAP7_75t_R:1 oai:OAI22x1_ASAP7_75t_R:1 \
                          mux:AO22x2_ASAP7_75t_R:1 xor:XOR2x1_ASAP7_75t_R:1 xnor:XNOR2x1_ASAP7_75t_R:1 \
                          flop:SDFHx1_ASAP7_75t_R:1
export SPARE_TIE_CELL   = TIELOx1_ASAP7_75t_R
export SPARE_TIES       = 4
export SPARE_TIE_FANOUT = 8

SPARE_SETTINGS       = $(SPARE_GROUP) $(SPARE_TIE_CELL) $(SPARE_TIES) $(SPARE_TIE_FANOUT)
SPARE_FLOORPLAN_ARGS = --spare-lef $(SC_LEF) --spare-group '$(SPARE_GROUP)' \
                       --spare-tie-cell $(SPARE_TIE_CELL) --spare-ties $(SPARE_TIES)

# ==============================================================================
# Repair
# ==============================================================================

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# ==============================================================================
# Clock tree
# ==============================================================================

# Low-threshold buffers keep the insertion short. The SRAM offset is at the
# slow corner, and the buffer delay is that of its own tap buffer there.
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF         = BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW         = 30
# The partition's leaves aim at a slew of 55 ps at the slow corner, which
# builds its tree from fewer buffers: 118 against 157, with 0.16 mW less
# clock power, 20 ps less insertion and 43 ps of slew at typical, where
# sign-off's limit is 60 ps (run 41).
export CTS_MAX_SLEW        ?= 55
export CTS_WIRE_LAYER       = M5
export SRAM_CLOCK_BUF       = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_BUF_DELAY = 35
export SRAM_CLOCK_OFFSET    = 80

# ==============================================================================
# Threshold swap
# ==============================================================================

# The swap runs on the clock tree database and again on the routed one. It
# aims at this setup slack at the slow corner (ps), and every path through a
# swapped cell keeps the guard's hold slack at both corners (ps). A batch
# takes up to SWAP_BATCH cells from the SWAP_PATHS worst paths.
export SWAP_SETUP_TARGET  = 10
export SWAP_HOLD_GUARD    = 20
export SWAP_BATCH         = 40
export SWAP_PATHS         = 200
export SWAP_MAX_BATCHES   = 30
export SWAP_SLVT_LIMIT    = 28
export SWAP_SRAM_MASTERS  = fakeregfile_64x64 fakeram_256x64

SWAP_SETTINGS = $(SWAP_SETUP_TARGET) $(SWAP_HOLD_GUARD) $(SWAP_BATCH) $(SWAP_PATHS) $(SWAP_MAX_BATCHES) \
                $(SWAP_SLVT_LIMIT) $(SWAP_SRAM_MASTERS) $(SWAP_DONT_USE)

# ==============================================================================
# Routing
# ==============================================================================

# A global route that leaves gcell edges over the reserve, with real tracks
# free, is made again with the reserve lowered by the late step. Detailed
# routing starts only where setup and hold on the global routes miss by less
# than the guard (ps).
export ROUTING_LAYER_ADJUSTMENT = 0.25
export LATE_ADJUSTMENT_STEP     = 0.05
export ROUTE_SLACK_GUARD        = 20
export DROUTE_TIME_LIMIT        = 3600
export FILL_CELLS               = $(foreach vt,$(LAYOUT_VT),FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)) \
                                    FILLER_ASAP7_75t_$(call vt_tag,$(vt)))
export RCX_RULES                = $(PLATFORM_DIR)/rcx_patterns.rules

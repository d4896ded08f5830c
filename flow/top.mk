# ------------------------------------------------------------------------------
# top.mk
# Top-level flow through placement
# ------------------------------------------------------------------------------

.PHONY: synth-top floorplan-top pdn-top place-top

TOP     := furling_acq
TOP_DIR ?= build/$(TOP)

# Placed partition abstract and the PLL views
TOP_PARTITION       := acq_subcarrier
TOP_PARTITION_VIEWS ?= build/$(TOP_PARTITION)/views
TOP_MACRO_LEFS       = $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).lef views/deskew_pll.lef
TOP_SLOW_MACRO_LIBS  = $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_slow.lib views/deskew_pll_ss.lib
TOP_FAST_MACRO_LIBS  = $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_fast.lib views/deskew_pll_ff.lib

TOP_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
TOP_SDC          ?= constraints/$(TOP)_func.sdc
TOP_SDC_INCLUDES  = constraints/$(TOP)_operation.sdc

# M8 and M9 carry power only
TOP_MAX_ROUTING_LAYER ?= M7

TOP_ENV = DESIGN_NAME=$(TOP) RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) FLOW_DIR=flow \
          TOP_PARTITION=$(TOP_PARTITION) \
          FOOTPRINT_TCL=$(TOP_DIR)/footprint.tcl \
          TOP_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
          TOP_SLOW_MACRO_LIBS='$(TOP_SLOW_MACRO_LIBS)' \
          TOP_FAST_MACRO_LIBS='$(TOP_FAST_MACRO_LIBS)' \
          TOP_PLL_HALO=$(TOP_PLL_HALO) TOP_MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

# ==============================================================================
# Stage keys
# ==============================================================================

# A stage is remade when the content of its inputs changes. Its key holds the
# sum of the inputs, its settings and the previous stage's key, and is only
# rewritten when that sum moves.
# $(call top_stage_key,KEY,FILES,WORDS,PREVIOUS_KEY)
define top_stage_key
$(1): FORCE $(4)
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(4); echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ==============================================================================
# Synthesis
# ==============================================================================

# The partitions and the PLL are black boxes timed by their views.
# Synthesis reads the bypass mode, where core_clk enters at a port. It does
# not follow the clock generated on the PLL black box, and with the func mode
# it dropped the crossing bounds to core_clk. Both modes give core_clk the
# same period and the same port budgets.
TOP_SYNTH_SDC ?= constraints/$(TOP)_bypass.sdc

TOP_SYNTH_INPUTS = $(TOP_FILES) $(TOP_SYNTH_SDC) $(TOP_SDC_INCLUDES) tools/synth.tcl $(TOP_SLOW_MACRO_LIBS)
$(eval $(call top_stage_key,$(TOP_DIR)/synth/synth.key,$(TOP_SYNTH_INPUTS),$(SLOW_LIB_FILES) $(DONT_USE_CELLS)))

$(TOP_DIR)/synth/synth.v: SYNTH_TOP        = $(TOP)
$(TOP_DIR)/synth/synth.v: SYNTH_FILES      = $(TOP_FILES)
$(TOP_DIR)/synth/synth.v: SYNTH_BLACKBOXES = $(TOP_PARTITION) deskew_pll
$(TOP_DIR)/synth/synth.v: SYNTH_LIBS       = $(SLOW_LIB_FILES) $(TOP_SLOW_MACRO_LIBS)
$(TOP_DIR)/synth/synth.v: SYNTH_SDC        = $(TOP_SYNTH_SDC)
$(TOP_DIR)/synth/synth.v: SYNTH_SDC_DIRS   = /opt/signoff constraints
$(TOP_DIR)/synth/synth.v: SYNTH_DONT_USE   = $(DONT_USE_CELLS)
$(TOP_DIR)/synth/synth.v: SYNTH_PARAMS     =
$(TOP_DIR)/synth/synth.v: SYNTH_DIR        = $(TOP_DIR)/synth
$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth/synth.key
	$(run_synthesis)
	@grep -h "FLOW-040" $(TOP_DIR)/synth/synth.log
	cp $@ $(TOP_DIR)/synth.v

synth-top: $(TOP_DIR)/synth/synth.v

# ==============================================================================
# Floorplan
# ==============================================================================

# Channel widths and the spine's own utilization, which sets its width
TOP_CHANNEL           ?= 8.1
TOP_WEST_CHANNEL      ?= 8.1
TOP_NORTH_CHANNEL     ?= 5.13
TOP_PLL_HALO          ?= 4.0
TOP_SPINE_UTILIZATION ?= 50

TOP_FLOORPLAN_INPUTS   = flow/floorplan_top.py flow/top/floorplan.tcl flow/top/load.tcl flow/scan_swap.tcl \
                         $(TOP_MACRO_LEFS)
TOP_FLOORPLAN_SETTINGS = $(TECH_LEF) $(SC_LEF) $(PLACE_SITE) $(TAP_CELL_NAME) $(MACRO_ROWS_HALO_X) \
                         $(MACRO_ROWS_HALO_Y) $(TOP_CHANNEL) $(TOP_WEST_CHANNEL) $(TOP_NORTH_CHANNEL) \
                         $(TOP_PLL_HALO) $(TOP_SPINE_UTILIZATION)
$(eval $(call top_stage_key,$(TOP_DIR)/floorplan.key,$(TOP_FLOORPLAN_INPUTS),$(TOP_FLOORPLAN_SETTINGS),\
    $(TOP_DIR)/synth/synth.key))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.key $(TOP_DIR)/synth/synth.v
	python3 flow/floorplan_top.py --top $(TOP) \
	    --netlist $(TOP_DIR)/synth/synth.v \
	    --cell-report $(TOP_DIR)/synth/synth_cells.txt \
	    --partition-lef $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).lef \
	    --pll-lef views/deskew_pll.lef \
	    --channel $(TOP_CHANNEL) --west-channel $(TOP_WEST_CHANNEL) \
	    --north-channel $(TOP_NORTH_CHANNEL) --pll-halo $(TOP_PLL_HALO) \
	    --spine-utilization $(TOP_SPINE_UTILIZATION) \
	    --output $(TOP_DIR)/footprint.tcl
	@grep -h "^# die" $(TOP_DIR)/footprint.tcl
	$(TOP_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

floorplan-top: $(TOP_DIR)/floorplan.odb

# ==============================================================================
# Power grid
# ==============================================================================

$(eval $(call top_stage_key,$(TOP_DIR)/pdn.key,flow/top/pdn.tcl flow/top/load.tcl,,$(TOP_DIR)/floorplan.key))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.key $(TOP_DIR)/floorplan.odb
	$(TOP_ENV) $(call run_layout,flow/top/pdn.tcl,$(TOP_DIR)/pdn.log)

pdn-top: $(TOP_DIR)/pdn.odb

# ==============================================================================
# Placement
# ==============================================================================

TOP_PLACE_INPUTS   = flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/load.tcl flow/checks.tcl \
                     $(TOP_SDC) $(TOP_SDC_INCLUDES) $(TOP_FAST_MACRO_LIBS)
TOP_PLACE_SETTINGS = $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) \
                     $(GPL_ROUTABILITY_DRIVEN) $(OR_SEED) $(MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER)
$(eval $(call top_stage_key,$(TOP_DIR)/place.key,$(TOP_PLACE_INPUTS),$(TOP_PLACE_SETTINGS),$(TOP_DIR)/pdn.key))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.key $(TOP_DIR)/pdn.odb
	$(TOP_ENV) $(call run_layout,flow/top/place.tcl,$(TOP_DIR)/place.log)
	@grep -h "^worst slack\|^tns\|^Design area\|^strip" $(TOP_DIR)/place.log

place-top: $(TOP_DIR)/place.odb

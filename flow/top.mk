# ------------------------------------------------------------------------------
# top.mk
# Top-level flow from synthesis to sign-off
# ------------------------------------------------------------------------------

.PHONY: synth-top floorplan-top pdn-top place-top cts-top swap-top route-top gds-top skew-top top-signoff top-script

TOP     := furling_acq
TOP_DIR ?= $(BUILD)/$(TOP)

# Partition views and the PLL views. The routed partition's views are taken
# where they exist. Where the partition is only placed, as in CI, the placed
# abstract stands in, so that the top can still be synthesized and placed.
TOP_PARTITION       := acq_subcarrier
TOP_PARTITION_VIEWS ?= $(BUILD)/$(TOP_PARTITION)/views
ifneq ($(wildcard $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_ss.lib $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_ff.lib),)
TOP_VIEW_SOURCE := routed
TOP_VIEW_SLOW   := ss
TOP_VIEW_FAST   := ff
else
TOP_VIEW_SOURCE := placed
TOP_VIEW_SLOW   := slow
TOP_VIEW_FAST   := fast
endif
TOP_MACRO_LEFS       = $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).lef views/deskew_pll.lef
TOP_SLOW_MACRO_LIBS  = $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_$(TOP_VIEW_SLOW).lib views/deskew_pll_ss.lib
TOP_FAST_MACRO_LIBS  = $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_$(TOP_VIEW_FAST).lib views/deskew_pll_ff.lib

TOP_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
TOP_SDC          ?= constraints/$(GRADE)/$(TOP)_func.sdc
TOP_SDC_INCLUDES  = constraints/$(TOP)_operation.sdc constraints/$(TOP)_func.sdc constraints/$(TOP)_bypass.sdc \
                    constraints/$(TOP)_shift.sdc $(GRADE_PERIOD_SDC)

# M8 and M9 carry power only
TOP_MAX_ROUTING_LAYER ?= M7

TOP_ENV = DESIGN_NAME=$(TOP) RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) FLOW_DIR=flow \
          TOP_PARTITION=$(TOP_PARTITION) \
          FOOTPRINT_TCL=$(TOP_DIR)/footprint.tcl \
          TOP_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
          TOP_SLOW_MACRO_LIBS='$(TOP_SLOW_MACRO_LIBS)' \
          TOP_FAST_MACRO_LIBS='$(TOP_FAST_MACRO_LIBS)' \
          TOP_PLL_HALO=$(TOP_PLL_HALO) TOP_MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
          SPARE_GRID='$(TOP_SPARE_GRID)' SPARE_REGIONS='$(TOP_SPARE_REGIONS)'

# ==============================================================================
# Stage keys
# ==============================================================================

# Every stage script sources load.tcl and the helpers that it sources
TOP_LOAD = flow/top/load.tcl flow/common/stage.tcl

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
TOP_SYNTH_SDC ?= constraints/$(SYNTH_GRADE)/$(TOP)_bypass.sdc

TOP_SYNTH_INPUTS = $(TOP_FILES) $(TOP_SYNTH_SDC) $(TOP_SDC_INCLUDES) constraints/$(SYNTH_GRADE)/clock_period.sdc \
                   tools/synth.tcl $(TOP_SLOW_MACRO_LIBS)
$(eval $(call top_stage_key,$(TOP_DIR)/synth/synth.key,$(TOP_SYNTH_INPUTS),$(SYNTH_SLOW_LIB_FILES) $(DONT_USE_CELLS)))

$(TOP_DIR)/synth/synth.v: SYNTH_TOP        = $(TOP)
$(TOP_DIR)/synth/synth.v: SYNTH_FILES      = $(TOP_FILES)
$(TOP_DIR)/synth/synth.v: SYNTH_BLACKBOXES = $(TOP_PARTITION) deskew_pll
$(TOP_DIR)/synth/synth.v: SYNTH_LIBS       = $(SYNTH_SLOW_LIB_FILES) $(TOP_SLOW_MACRO_LIBS)
$(TOP_DIR)/synth/synth.v: SYNTH_SDC        = $(TOP_SYNTH_SDC)
$(TOP_DIR)/synth/synth.v: SYNTH_SDC_DIRS   = /opt/signoff constraints
$(TOP_DIR)/synth/synth.v: SYNTH_DONT_USE   = $(DONT_USE_CELLS)
$(TOP_DIR)/synth/synth.v: SYNTH_PARAMS     =
$(TOP_DIR)/synth/synth.v: SYNTH_DIR        = $(TOP_DIR)/synth
$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth/synth.key
	$(run_synthesis)
	@echo "partition views: $(TOP_VIEW_SOURCE), $(TOP_SLOW_MACRO_LIBS) $(TOP_FAST_MACRO_LIBS)" \
	    | tee -a $(TOP_DIR)/synth/synth.log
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

# Release 1.2's spine width (um), kept for the 1,125 MHz grade with the
# strip's outline
TOP_FIXED_SPINE ?= 45.630

# Spare groups in the spine: a grid of columns and rows, and one more group
# at the registers of each region named. The reach (um) is the floorplan
# check's limit.
TOP_SPARE_GRID    ?= 2 5
TOP_SPARE_REGIONS ?= u_spine.u_fit.u_sequencer u_spine.u_regs u_spine.u_output.south_
TOP_SPARE_REACH   ?= 62

TOP_FLOORPLAN_INPUTS   = flow/floorplan_top.py flow/floorplan_common.py flow/top/floorplan.tcl \
                         flow/common/floorplan.tcl $(TOP_LOAD) flow/scan_swap.tcl $(TOP_MACRO_LEFS)
TOP_FLOORPLAN_SETTINGS = $(TECH_LEF) $(SC_LEF) $(PLACE_SITE) $(TAP_CELL_NAME) $(MACRO_ROWS_HALO_X) \
                         $(MACRO_ROWS_HALO_Y) $(TOP_CHANNEL) $(TOP_WEST_CHANNEL) $(TOP_NORTH_CHANNEL) \
                         $(TOP_PLL_HALO) $(TOP_SPINE_UTILIZATION) $(SPARE_SETTINGS) $(TOP_SPARE_GRID) \
                         $(TOP_SPARE_REGIONS) $(TOP_FIXED_SPINE)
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
	    --spine-utilization $(TOP_SPINE_UTILIZATION) --fixed-spine $(TOP_FIXED_SPINE) \
	    $(SPARE_FLOORPLAN_ARGS) --spare-grid '$(TOP_SPARE_GRID)' --spare-regions '$(TOP_SPARE_REGIONS)' \
	    --output $(TOP_DIR)/footprint.tcl
	@grep -h "^# die" $(TOP_DIR)/footprint.tcl
	$(TOP_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

floorplan-top: $(TOP_DIR)/floorplan.odb

# ==============================================================================
# Power grid
# ==============================================================================

$(eval $(call top_stage_key,$(TOP_DIR)/pdn.key,flow/top/pdn.tcl $(TOP_LOAD),,$(TOP_DIR)/floorplan.key))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.key $(TOP_DIR)/floorplan.odb
	$(TOP_ENV) $(call run_layout,flow/top/pdn.tcl,$(TOP_DIR)/pdn.log)

pdn-top: $(TOP_DIR)/pdn.odb

# ==============================================================================
# Placement
# ==============================================================================

TOP_PLACE_INPUTS   = flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/scan.tcl flow/common/spares.tcl \
                     $(TOP_LOAD) flow/checks.tcl $(TOP_SDC) $(TOP_SDC_INCLUDES) $(TOP_FAST_MACRO_LIBS)
TOP_PLACE_SETTINGS = $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) \
                     $(GPL_ROUTABILITY_DRIVEN) $(OR_SEED) $(MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) \
                     $(SPARE_SETTINGS) $(TOP_SPARE_GRID) $(TOP_SPARE_REGIONS)
$(eval $(call top_stage_key,$(TOP_DIR)/place.key,$(TOP_PLACE_INPUTS),$(TOP_PLACE_SETTINGS),$(TOP_DIR)/pdn.key))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.key $(TOP_DIR)/pdn.odb
	$(TOP_ENV) $(call run_layout,flow/top/place.tcl,$(TOP_DIR)/place.log)
	@grep -h "^worst slack\|^tns\|^Design area\|^strip" $(TOP_DIR)/place.log

place-top: $(TOP_DIR)/place.odb

# ==============================================================================
# Clock tree
# ==============================================================================

# Trunk on M6 from the root on the spine axis to a point in front of each
# partition's clock pin, and delay buffers of about TOP_PAD_DELAY ps (slow
# corner) that bring every branch to the latest one. The trunk, its drops,
# taps and heads are SLVT: the partitions' register clock gates add a level
# to their trees, and the shorter trunk keeps the insertion within 486 ps.
TOP_TRUNK_LAYER  ?= M6
TOP_TRUNK_OFFSET ?= 3.0
TOP_TRUNK_BUF    ?= BUFx12f_ASAP7_75t_SL
TOP_DROP_BUF     ?= BUFx4_ASAP7_75t_SL
TOP_PAD_BUF      ?= BUFx4_ASAP7_75t_L
TOP_PAD_DELAY    ?= 25
TOP_TAP_MIN_TREE ?= 12
# Repeater spacing of scan_clk and reg_clk from their ports to the muxes,
# and of the forwarded clocks from their gates to their ports (um)
TOP_PORT_CLOCK_STEP ?= 80
# Forwarded clocks at the slow corner: each north clock this much after its
# partition's latest register, the south clock this much before the mean of
# the south port registers (ps). Both cover fast-corner hold at the pins.
TOP_NORTH_CLOCK_LATE  ?= 30
TOP_SOUTH_CLOCK_EARLY ?= 35

TOP_ENV += TOP_TRUNK_LAYER=$(TOP_TRUNK_LAYER) TOP_TRUNK_OFFSET=$(TOP_TRUNK_OFFSET) \
           TOP_TRUNK_BUF=$(TOP_TRUNK_BUF) TOP_DROP_BUF=$(TOP_DROP_BUF) TOP_PAD_BUF=$(TOP_PAD_BUF) TOP_PAD_DELAY=$(TOP_PAD_DELAY) \
           TOP_TAP_MIN_TREE=$(TOP_TAP_MIN_TREE) TOP_PORT_CLOCK_STEP=$(TOP_PORT_CLOCK_STEP) \
           TOP_NORTH_CLOCK_LATE=$(TOP_NORTH_CLOCK_LATE) TOP_SOUTH_CLOCK_EARLY=$(TOP_SOUTH_CLOCK_EARLY)

# Shift-mode hold repair after the tree, with its own margin (ps)
TOP_SHIFT_SDC         ?= constraints/$(GRADE)/$(TOP)_shift.sdc
TOP_SHIFT_HOLD_MARGIN ?= 20
TOP_ENV += TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_SHIFT_HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN)

TOP_CTS_INPUTS   = flow/top/cts.tcl flow/top/shift_hold.tcl flow/top/clock.tcl flow/common/spares.tcl $(TOP_LOAD) $(TOP_SDC) \
                   $(TOP_SDC_INCLUDES) $(TOP_SHIFT_SDC) $(TOP_SLOW_MACRO_LIBS) $(TOP_FAST_MACRO_LIBS)
TOP_CTS_SETTINGS = $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_MAX_SKEW) $(MIN_CLK_ROUTING_LAYER) $(TOP_TRUNK_LAYER) \
                   $(TOP_TRUNK_OFFSET) $(TOP_TRUNK_BUF) $(TOP_DROP_BUF) $(TOP_PAD_BUF) $(TOP_PAD_DELAY) $(TOP_TAP_MIN_TREE) \
                   $(TOP_PORT_CLOCK_STEP) $(TOP_NORTH_CLOCK_LATE) $(TOP_SOUTH_CLOCK_EARLY) $(TOP_SHIFT_HOLD_MARGIN) \
                   $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(TNS_END_PERCENT)
$(eval $(call top_stage_key,$(TOP_DIR)/cts.key,$(TOP_CTS_INPUTS),$(TOP_CTS_SETTINGS),$(TOP_DIR)/place.key))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.key $(TOP_DIR)/place.odb
	$(TOP_ENV) $(call run_layout,flow/top/cts.tcl,$(TOP_DIR)/cts.log)
	@sed -n '/^after repair:/,/^  register_port/p' $(TOP_DIR)/cts.log
	@grep -h "^worst slack\|^tns\|^Design area" $(TOP_DIR)/cts.log
	$(TOP_ENV) $(call run_layout,flow/top/shift_hold.tcl,$(TOP_DIR)/shift_hold.log)
	@sed -n '/^shift mode after hold repair:/,/^Design area/p' $(TOP_DIR)/shift_hold.log

cts-top: $(TOP_DIR)/cts.odb

# ==============================================================================
# Threshold swap
# ==============================================================================

# A func session swaps, and a bypass session then checks the swapped cells,
# on the clock tree database and again on the routed one.
TOP_BYPASS_SDC ?= constraints/$(GRADE)/$(TOP)_bypass.sdc
TOP_ENV += TOP_BYPASS_SDC=$(TOP_BYPASS_SDC)

TOP_SWAP_INPUTS = flow/top/swap.tcl flow/top/swap_bypass.tcl flow/common/vt_swap.tcl flow/common/route.tcl \
                  $(TOP_LOAD) $(TOP_SDC) $(TOP_BYPASS_SDC) $(TOP_SDC_INCLUDES)
$(eval $(call top_stage_key,$(TOP_DIR)/swap.key,$(TOP_SWAP_INPUTS),$(SWAP_SETTINGS),$(TOP_DIR)/cts.key))

$(TOP_DIR)/swap.odb: $(TOP_DIR)/swap.key $(TOP_DIR)/cts.odb
	$(TOP_ENV) SWAP_STAGE=cts $(call run_layout,flow/top/swap.tcl,$(TOP_DIR)/swap.log)
	$(TOP_ENV) SWAP_STAGE=cts $(call run_layout,flow/top/swap_bypass.tcl,$(TOP_DIR)/swap_bypass.log)
	@grep -h "^swap " $(TOP_DIR)/swap.log $(TOP_DIR)/swap_bypass.log

swap-top: $(TOP_DIR)/swap.odb

# ==============================================================================
# Routing
# ==============================================================================

TOP_ROUTE_INPUTS   = flow/top/route.tcl flow/top/clock.tcl flow/common/route.tcl $(TOP_LOAD)
TOP_ROUTE_SETTINGS = $(ROUTING_LAYER_ADJUSTMENT) $(LATE_ADJUSTMENT_STEP) $(ROUTE_SLACK_GUARD) \
                     $(DROUTE_TIME_LIMIT) $(FILL_CELLS) $(RCX_RULES) $(MIN_ROUTING_LAYER) \
                     $(MIN_CLK_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_PAD_BUF) $(TOP_PAD_DELAY)
$(eval $(call top_stage_key,$(TOP_DIR)/route.key,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_SETTINGS),$(TOP_DIR)/swap.key))

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.key $(TOP_DIR)/swap.odb
	$(TOP_ENV) $(call run_layout,flow/top/route.tcl,$(TOP_DIR)/route.log)
	@grep -h "^global route overflow\|^router violations\|^route \(slow\|fast\)\|^worst slack\|^tns\|^Design area" \
	    $(TOP_DIR)/route.log | tail -9

# Threshold swap on the routed database, which gives the final layout
# Then the scan control nets' slew, which case analysis hides from repair,
# is mended by threshold swaps of their drivers where it is over the limit.
$(eval $(call top_stage_key,$(TOP_DIR)/route_swap.key,$(TOP_SWAP_INPUTS) flow/top/scan_control_slew.tcl $(TOP_SHIFT_SDC),\
    $(SWAP_SETTINGS) $(RCX_RULES),$(TOP_DIR)/route.key))

$(TOP_DIR)/final.odb: $(TOP_DIR)/route_swap.key $(TOP_DIR)/routed.odb
	$(TOP_ENV) SWAP_STAGE=route $(call run_layout,flow/top/swap.tcl,$(TOP_DIR)/route_swap.log)
	$(TOP_ENV) SWAP_STAGE=route $(call run_layout,flow/top/swap_bypass.tcl,$(TOP_DIR)/route_swap_bypass.log)
	@grep -h "^swap \|^final_bypass \(slow\|fast\)" $(TOP_DIR)/route_swap.log $(TOP_DIR)/route_swap_bypass.log
	$(TOP_ENV) CORNERS=slow $(call run_layout,flow/top/scan_control_slew.tcl,$(TOP_DIR)/scan_control_slew.log)
	@grep -h "^scan control" $(TOP_DIR)/scan_control_slew.log

route-top: $(TOP_DIR)/final.odb

# ==============================================================================
# GDS
# ==============================================================================

# The top's DEF with the kit's cell layouts and the routed partition's GDS.
# The PLL and the SRAMs have no layout and stay empty black boxes.
TOP_PARTITION_GDS ?= $(BUILD)/$(TOP_PARTITION)/final.gds
TOP_GDS_FILES      = $(SC_GDS)
TOP_BLACK_BOXES    = deskew_pll fakeregfile_64x64 fakeram_256x64
$(eval $(call top_stage_key,$(TOP_DIR)/gds.key,flow/gds.py $(TOP_PARTITION_GDS),$(TOP_GDS_FILES) \
    $(TOP_BLACK_BOXES),$(TOP_DIR)/route_swap.key))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.key $(TOP_DIR)/final.odb
	python3 flow/gds.py --def $(TOP_DIR)/final.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEFS) \
	    --gds $(TOP_GDS_FILES) --block $(TOP_PARTITION) $(TOP_PARTITION_GDS) \
	    --black-box $(TOP_BLACK_BOXES) \
	    --output $@ \
	    --picture $(TOP_DIR)/$(TOP).png 2400 \
	    > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@cat $(TOP_DIR)/gds.log

gds-top: $(TOP_DIR)/final.gds

# ==============================================================================
# Clock skew across both levels
# ==============================================================================

# Flat timing of the routed top with the routed partition in each slot, one
# corner a session, against the skew and insertion limits of the
# specification.
TOP_SKEW_LIMIT      ?= 100
TOP_INSERTION_LIMIT ?= 600
TOP_SKEW_CORNERS     = slow:ss typical:tt fast:ff
TOP_SKEW_INPUTS      = flow/top/clock_skew.tcl $(TOP_SDC) $(TOP_SDC_INCLUDES) \
                       $(BUILD)/$(TOP_PARTITION)/final.v $(BUILD)/$(TOP_PARTITION)/final.spef
$(eval $(call top_stage_key,$(TOP_DIR)/skew.key,$(TOP_SKEW_INPUTS),$(TOP_SKEW_LIMIT) $(TOP_INSERTION_LIMIT) \
    $(TOP_SKEW_CORNERS),$(TOP_DIR)/route_swap.key))

$(TOP_DIR)/skew.pass: $(TOP_DIR)/skew.key $(TOP_DIR)/final.odb
	@rm -f $@
	@mkdir -p $(TOP_DIR)/reports
	$(foreach corner,$(TOP_SKEW_CORNERS), \
	    $(TOP_ENV) CORNERS=$(word 1,$(subst :, ,$(corner))) \
	    SKEW_LIMIT=$(TOP_SKEW_LIMIT) INSERTION_LIMIT=$(TOP_INSERTION_LIMIT) \
	    SKEW_TOP_NETLIST=$(TOP_DIR)/final.v SKEW_TOP_SPEF=$(TOP_DIR)/final.spef \
	    SKEW_PARTITION_NETLIST=$(BUILD)/$(TOP_PARTITION)/final.v \
	    SKEW_PARTITION_SPEF=$(BUILD)/$(TOP_PARTITION)/final.spef \
	    SKEW_PLL_LIB=views/deskew_pll_$(word 2,$(subst :, ,$(corner))).lib \
	    SKEW_REPORT=$(TOP_DIR)/reports/skew_$(word 2,$(subst :, ,$(corner))).txt \
	    $(call run_layout,flow/top/clock_skew.tcl,$(TOP_DIR)/skew_$(word 2,$(subst :, ,$(corner))).log) \
	    && tail -1 $(TOP_DIR)/skew_$(word 2,$(subst :, ,$(corner))).log;)
	@cat $(TOP_DIR)/reports/skew_ss.txt
	@touch $@

skew-top: $(TOP_DIR)/skew.pass

# ==============================================================================
# Sign-off
# ==============================================================================

# The layout's own files are covered by the keys of the stages that made them.
TOP_SIGNOFF_CONFIGS ?= $(TOP)_1125 $(TOP)
TOP_SIGNOFF_INPUTS = $(foreach config,$(TOP_SIGNOFF_CONFIGS),signoff/$(config).toml) \
                     $(wildcard $(foreach config,$(TOP_SIGNOFF_CONFIGS),signoff/$(config).limits.toml)) design.json $(wildcard constraints/$(TOP)_*.sdc constraints/*/$(TOP)_*.sdc \
                     constraints/*/clock_period.sdc)
$(eval $(call top_stage_key,$(TOP_DIR)/signoff.key,$(TOP_SIGNOFF_INPUTS),,$(TOP_DIR)/gds.key))

$(TOP_DIR)/signoff.pass: $(TOP_DIR)/signoff.key $(TOP_DIR)/final.gds $(TOP_DIR)/skew.pass
	@rm -f $@
	@failed=0; \
	for config in $(TOP_SIGNOFF_CONFIGS); do \
	    echo "signoff run signoff/$$config.toml -j $(THREADS) --out $(BUILD)/signoff/$$config $(SIGNOFF_ARGS)"; \
	    signoff run signoff/$$config.toml -j $(THREADS) --out $(BUILD)/signoff/$$config $(SIGNOFF_ARGS) || failed=1; \
	done; \
	exit $$failed
	@touch $@

top-signoff: $(TOP_DIR)/signoff.pass

# One script of one's own in the top's stage settings, for inspection
top-script:
	$(TOP_ENV) $(call run_layout,$(SCRIPT),$(TOP_DIR)/$(notdir $(basename $(SCRIPT))).log)

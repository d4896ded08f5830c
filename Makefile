# ------------------------------------------------------------------------------
# Makefile
# Furling-ACQ flow from RTL to placed views
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# ==============================================================================
# Outline
# ==============================================================================

# base is the strip of 138 um that releases 1.2 to 1.5 built. b is the strip
# of at most 120 um (specification, section on outline B), from the same
# sources with its own settings, into its own folders under build/b.
OUTLINE ?= base
ifeq ($(OUTLINE),b)
include flow/outline_b.mk
else ifneq ($(OUTLINE),base)
$(error OUTLINE is base or b, not $(OUTLINE))
endif
BUILD ?= build

include flow/common.mk
include tools/tools.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/handoff.mk
-include scripts/bench_faults.mk
-include scripts/lockstep.mk
-include scripts/power.mk
-include scripts/clock_outputs.mk

.PHONY: FORCE synth floorplan pdn place cts swap route gds views abstract equivalence ci-flow partition-script power-test \
        partition-signoff

FORCE:

# ==============================================================================
# Stage keys
# ==============================================================================

# A stage is remade when the content of its inputs changes, never for a date
# alone. Each stage has a key file holding the sum of its inputs and of the
# previous stage's key, and the file is rewritten only when the sum moves.
# $(call stage_key,KEY,FILES,WORDS,PREVIOUS_KEY)
define stage_key
$(1): FORCE $(4)
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(4); echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ==============================================================================
# Partition acq_subcarrier
# ==============================================================================

PARTITION     := acq_subcarrier
PARTITION_DIR ?= $(BUILD)/$(PARTITION)
PARTITION_SDC ?= constraints/$(GRADE)/$(PARTITION)_func.sdc
PARTITION_SDC_BODY  ?= constraints/$(PARTITION)_func.sdc
PARTITION_SDC_INPUTS = $(PARTITION_SDC) $(GRADE_PERIOD_SDC) $(PARTITION_SDC_BODY)
PARTITION_SYNTH_SDC ?= constraints/$(SYNTH_GRADE)/$(PARTITION)_func.sdc

PARTITION_JSON := designs/$(PARTITION).json
ifneq ($(wildcard $(PARTITION_JSON)),)
PARTITION_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARTITION_JSON))
else
PARTITION_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
endif

# Sizing trials: make synth CORR_BITS=N builds beside the main run and feeds
# no later stage.
ifneq ($(CORR_BITS),)
SYNTH_RUN_DIR := $(PARTITION_DIR)/corr_bits_$(CORR_BITS)
else
SYNTH_RUN_DIR := $(PARTITION_DIR)/synth
endif

# Spare groups: a grid of columns and rows over the core, and one more group
# at the registers of each region named. The reach (um) is the floorplan
# check's limit.
PARTITION_SPARE_GRID   ?= 4 5
PARTITION_SPARE_REGIONS ?= u_peak u_refine u_report
PARTITION_SPARE_REACH  ?= 29

# The spare regions' tenth percentile of setup slack at SS (ps), which the
# threshold swap raises so that the spares keep their reach at 888.889 ps
PARTITION_SWAP_REGION_TARGET = 130

# Release 1.2's core (sites, rows), kept for the 1,125 MHz grade, so that the
# partitions keep their places in the strip
PARTITION_FIXED_CORE ?= 1625 488

# Power test: the partition bench's continuous test, the run whose activity
# the sign-off power check takes, dumped at the grade's period. Placement,
# clock tree, threshold swaps and routing price the power of its ports'
# activity, so that the base's power goals keep their margin. The dump is
# remade when the RTL, the bench or its cases change. An outline that sets
# PARTITION_POWER_TEST empty lays out without it.
PARTITION_POWER_TEST  ?= continuous
PARTITION_POWER_BENCH  = tb/acq_subcarrier_tb.sv
PARTITION_POWER_PERIOD = $(shell sed -n 's/^set core_period *\([0-9.]*\).*/\1/p' $(GRADE_PERIOD_SDC))

ifneq ($(PARTITION_POWER_TEST),)
PARTITION_POWER_VCD    = $(PARTITION_DIR)/power_test/$(PARTITION_POWER_TEST).vcd
PARTITION_POWER_INPUTS = $(PARTITION_POWER_VCD) $(POWER_TEST_HOOK)

# The stages from placement to the post-route swap take the test.
PARTITION_POWER_ENV = CONSTRAINT_HOOKS=$(POWER_TEST_HOOK) POWER_TEST_VCD=$(PARTITION_POWER_VCD) \
                      POWER_TEST_SCOPE=acq_subcarrier_tb/dut

$(PARTITION_POWER_VCD): $(PARTITION_FILES) $(PARTITION_POWER_BENCH) tb/models/fakeregfile_64x64.sv \
        tb/models/fakeram_256x64.sv $(wildcard tests/cases/*.hex) $(GRADE_PERIOD_SDC)
	@mkdir -p $(@D)
	@printf '%s\n' $(PARTITION_FILES) tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x64.sv \
	    $(PARTITION_POWER_BENCH) '+incdir+.' > $(@D)/files.f
	@printf -- '-v %s\n' $(XCHECK_CELL_MODELS) >> $(@D)/files.f
	$(call vcd_simulation,$(@D)/files.f,acq_subcarrier_tb,+test=$(PARTITION_POWER_TEST) \
	    +period_ns=$$(awk '{printf "%.6f", $$1 / 1000}' <<< "$(PARTITION_POWER_PERIOD)"),$@,$(@D)/run.log) || \
	    { rm -f $@; tail -5 $(@D)/run.log; exit 1; }
	@grep -q "^BENCH PASS" $(@D)/run.log || { rm -f $@; echo "FAIL  power test run, see $(@D)/run.log"; exit 1; }

power-test: $(PARTITION_POWER_VCD)

$(foreach stage,place cts swap route route_swap,$(eval $(PARTITION_DIR)/$(stage).key: $(PARTITION_POWER_INPUTS)))
else
power-test:
	@echo "power test: none for this outline"
endif

PARTITION_ENV := DESIGN_NAME=$(PARTITION) RESULTS_DIR=$(PARTITION_DIR) \
                 SDC_FILE=$(PARTITION_SDC) FLOW_DIR=flow \
                 FOOTPRINT_TCL=$(PARTITION_DIR)/footprint.tcl \
                 SPARE_GRID='$(PARTITION_SPARE_GRID)' SPARE_REGIONS='$(PARTITION_SPARE_REGIONS)' \
                 SWAP_REGIONS='$(PARTITION_SPARE_REGIONS)' SWAP_REGION_TARGET=$(PARTITION_SWAP_REGION_TARGET)

# Synthesis
SYNTH_SETTINGS = $(SYNTH_SLOW_LIB_FILES) $(ADDITIONAL_LIBS) $(DONT_USE_CELLS) $(CORR_BITS)
$(eval $(call stage_key,$(SYNTH_RUN_DIR)/synth.key,$(PARTITION_FILES) $(PARTITION_SYNTH_SDC) constraints/$(SYNTH_GRADE)/clock_period.sdc $(PARTITION_SDC_BODY) tools/synth.tcl,$(SYNTH_SETTINGS)))

$(SYNTH_RUN_DIR)/synth.v: SYNTH_TOP    = $(PARTITION)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_FILES  = $(PARTITION_FILES)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_LIBS   = $(SYNTH_SLOW_LIB_FILES) $(ADDITIONAL_LIBS)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_SDC    = $(PARTITION_SYNTH_SDC)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_PARAMS = $(if $(CORR_BITS),CORR_BITS=$(CORR_BITS))
$(SYNTH_RUN_DIR)/synth.v: SYNTH_DIR    = $(SYNTH_RUN_DIR)
$(SYNTH_RUN_DIR)/synth.v: $(SYNTH_RUN_DIR)/synth.key
	$(run_synthesis)
	@grep -h "FLOW-040" $(SYNTH_RUN_DIR)/synth.log
	@awk '$$3 ~ /_ASAP7_75t_/ { n = split($$3, part, "_"); count[part[n]] += $$1; total += $$1 } \
	    END { for (vt in count) printf "threshold %-2s %6d cells %5.1f%%\n", vt, count[vt], 100 * count[vt] / total }' \
	    $(SYNTH_RUN_DIR)/synth_cells.txt | sort | tee $(SYNTH_RUN_DIR)/threshold_share.txt
	$(if $(CORR_BITS),,@cp $@ $(PARTITION_DIR)/synth.v)

synth: $(SYNTH_RUN_DIR)/synth.v

# Every stage script sources load.tcl and the helpers that it sources
PARTITION_LOAD = flow/partition/load.tcl flow/common/stage.tcl

# Floorplan
FLOORPLAN_INPUTS   = flow/floorplan_partition.py flow/floorplan_common.py flow/partition/floorplan.tcl \
                     flow/common/floorplan.tcl $(PARTITION_LOAD) flow/scan_swap.tcl
FLOORPLAN_SETTINGS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(FAST_LIB_FILES) $(PLACE_SITE) \
                     $(CORE_UTILIZATION) $(CORE_GROWTH) $(TAP_CELL_NAME) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
                     $(SPARE_SETTINGS) $(PARTITION_SPARE_GRID) $(PARTITION_SPARE_REGIONS) $(PARTITION_FIXED_CORE) \
                     $(PARTITION_FLOORPLAN_ARGS)
$(eval $(call stage_key,$(PARTITION_DIR)/floorplan.key,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),$(PARTITION_DIR)/synth/synth.key))

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/floorplan.key $(PARTITION_DIR)/synth/synth.v
	python3 flow/floorplan_partition.py --top $(PARTITION) \
	    --netlist $(PARTITION_DIR)/synth/synth.v \
	    --cell-report $(PARTITION_DIR)/synth/synth_cells.txt \
	    --lef $(ADDITIONAL_LEFS) \
	    --utilization $(CORE_UTILIZATION) --growth $(CORE_GROWTH) --fixed-core $(PARTITION_FIXED_CORE) \
	    $(PARTITION_FLOORPLAN_ARGS) $(SPARE_FLOORPLAN_ARGS) --spare-grid '$(PARTITION_SPARE_GRID)' \
	    --spare-regions '$(PARTITION_SPARE_REGIONS)' \
	    --output $(PARTITION_DIR)/footprint.tcl
	$(PARTITION_ENV) $(call run_layout,flow/partition/floorplan.tcl,$(PARTITION_DIR)/floorplan.log)

floorplan: $(PARTITION_DIR)/floorplan.odb

# Power grid
$(eval $(call stage_key,$(PARTITION_DIR)/pdn.key,flow/partition/pdn.tcl $(PARTITION_LOAD),,$(PARTITION_DIR)/floorplan.key))

$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/pdn.key $(PARTITION_DIR)/floorplan.odb
	$(PARTITION_ENV) $(call run_layout,flow/partition/pdn.tcl,$(PARTITION_DIR)/pdn.log)

pdn: $(PARTITION_DIR)/pdn.odb

# Placement
PLACE_SETTINGS = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(OR_SEED) \
                 $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SPARE_SETTINGS) $(PARTITION_SPARE_GRID) \
                 $(PARTITION_SPARE_REGIONS)
$(eval $(call stage_key,$(PARTITION_DIR)/place.key,flow/partition/place.tcl $(PARTITION_LOAD) $(PARTITION_POWER_INPUTS) \
    flow/scan_stitch.tcl flow/common/scan.tcl flow/common/spares.tcl flow/checks.tcl,$(PLACE_SETTINGS),$(PARTITION_DIR)/pdn.key))

$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/place.key $(PARTITION_DIR)/pdn.odb
	$(PARTITION_ENV) $(PARTITION_POWER_ENV) $(call run_layout,flow/partition/place.tcl,$(PARTITION_DIR)/place.log)
	@grep -h "^worst slack\|^tns\|^Design area" $(PARTITION_DIR)/place.log

place: $(PARTITION_DIR)/place.odb

# Clock tree
CTS_SETTINGS = $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_WIRE_LAYER) $(SRAM_CLOCK_BUF) \
               $(SRAM_CLOCK_BUF_DELAY) $(SRAM_CLOCK_OFFSET) $(MIN_CLK_ROUTING_LAYER) \
               $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(TNS_END_PERCENT)
$(eval $(call stage_key,$(PARTITION_DIR)/cts.key,flow/partition/cts.tcl $(PARTITION_LOAD) $(PARTITION_POWER_INPUTS) \
    flow/common/spares.tcl $(PARTITION_SDC_INPUTS),$(CTS_SETTINGS),$(PARTITION_DIR)/place.key))

$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/cts.key $(PARTITION_DIR)/place.odb
	$(PARTITION_ENV) $(PARTITION_POWER_ENV) $(call run_layout,flow/partition/cts.tcl,$(PARTITION_DIR)/cts.log)
	@cat $(PARTITION_DIR)/reports/cts_clock.txt
	@grep -h "^worst slack\|^tns\|^Design area" $(PARTITION_DIR)/cts.log

cts: $(PARTITION_DIR)/cts.odb

# Threshold swap on the clock tree database
$(eval $(call stage_key,$(PARTITION_DIR)/swap.key,flow/partition/swap.tcl flow/common/vt_swap.tcl $(PARTITION_POWER_INPUTS) \
    $(PARTITION_LOAD) $(PARTITION_SDC_INPUTS),$(SWAP_SETTINGS) $(PARTITION_SWAP_REGION_TARGET),$(PARTITION_DIR)/cts.key))

$(PARTITION_DIR)/swap.odb: $(PARTITION_DIR)/swap.key $(PARTITION_DIR)/cts.odb
	$(PARTITION_ENV) $(PARTITION_POWER_ENV) $(call run_layout,flow/partition/swap.tcl,$(PARTITION_DIR)/swap.log)
	@grep -h "^swap " $(PARTITION_DIR)/swap.log

swap: $(PARTITION_DIR)/swap.odb

# Routing
ROUTE_SETTINGS = $(ROUTING_LAYER_ADJUSTMENT) $(LATE_ADJUSTMENT_STEP) $(ROUTE_SLACK_GUARD) $(DROUTE_TIME_LIMIT) $(FILL_CELLS) \
                 $(RCX_RULES)
$(eval $(call stage_key,$(PARTITION_DIR)/route.key,flow/partition/route.tcl $(PARTITION_LOAD) $(PARTITION_POWER_INPUTS) \
    flow/common/route.tcl,$(ROUTE_SETTINGS),$(PARTITION_DIR)/swap.key))

$(PARTITION_DIR)/routed.odb: $(PARTITION_DIR)/route.key $(PARTITION_DIR)/swap.odb
	$(PARTITION_ENV) $(PARTITION_POWER_ENV) $(call run_layout,flow/partition/route.tcl,$(PARTITION_DIR)/route.log)
	@grep -h "^router violations\|^route \(slow\|fast\)\|^worst slack\|^tns\|^Design area" \
	    $(PARTITION_DIR)/route.log | tail -8
	@cat $(PARTITION_DIR)/reports/route_clock.txt

# Threshold swap on the routed database, which gives the final layout
$(eval $(call stage_key,$(PARTITION_DIR)/route_swap.key,flow/partition/route_swap.tcl flow/common/vt_swap.tcl $(PARTITION_POWER_INPUTS) \
    flow/common/route.tcl $(PARTITION_LOAD) $(PARTITION_SDC_INPUTS),$(SWAP_SETTINGS) $(PARTITION_SWAP_REGION_TARGET) $(RCX_RULES),$(PARTITION_DIR)/route.key))

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/route_swap.key $(PARTITION_DIR)/routed.odb
	$(PARTITION_ENV) $(PARTITION_POWER_ENV) $(call run_layout,flow/partition/route_swap.tcl,$(PARTITION_DIR)/route_swap.log)
	@grep -h "^swap \|^final \(slow\|fast\)" $(PARTITION_DIR)/route_swap.log

route: $(PARTITION_DIR)/final.odb

# GDS of the routed partition, with the kit's cell layouts. The SRAMs have
# no layout and stay as empty black boxes.
PARTITION_GDS_FILES = $(SC_GDS)
PARTITION_BLACK_BOXES = fakeregfile_64x64 fakeram_256x64
$(eval $(call stage_key,$(PARTITION_DIR)/gds.key,flow/gds.py,$(PARTITION_GDS_FILES) \
    $(PARTITION_BLACK_BOXES),$(PARTITION_DIR)/route_swap.key))

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/gds.key $(PARTITION_DIR)/final.odb
	python3 flow/gds.py --def $(PARTITION_DIR)/final.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --gds $(PARTITION_GDS_FILES) --black-box $(PARTITION_BLACK_BOXES) \
	    --output $@ \
	    --picture $(PARTITION_DIR)/$(PARTITION).png 1600 \
	    --picture $(PARTITION_DIR)/$(PARTITION)_small.png 480 \
	    > $(PARTITION_DIR)/gds.log 2>&1 || { tail -20 $(PARTITION_DIR)/gds.log; exit 1; }
	@cat $(PARTITION_DIR)/gds.log

gds: $(PARTITION_DIR)/final.gds

# Views of the routed partition for the top level, each corner in a session
# of its own. They come after the placed abstract, whose LEF they replace.
# The supply pins of the LEF are cut into pieces of half the top's M8 mesh
# pitch (um), so that the top's drop analysis draws current at every strap.
VIEW_CORNERS      = slow:ss typical:tt fast:ff
VIEW_SUPPLY_PIECE = 5.4
$(eval $(call stage_key,$(PARTITION_DIR)/views.key,flow/partition/views.tcl $(PARTITION_LOAD) \
    $(PARTITION_SDC_INPUTS) $(PARTITION_DIR)/abstract.key,$(VIEW_CORNERS) $(VIEW_SUPPLY_PIECE),$(PARTITION_DIR)/route_swap.key))

$(PARTITION_DIR)/views/$(PARTITION)_tt.lib: $(PARTITION_DIR)/views.key $(PARTITION_DIR)/final.odb \
                                            $(PARTITION_DIR)/views/$(PARTITION).lef
	@mkdir -p $(@D)
	cat $(GRADE_PERIOD_SDC) > $(@D)/$(PARTITION)_views.sdc
	cat $(PARTITION_SDC_BODY) | grep -v set_driving_cell >> $(@D)/$(PARTITION)_views.sdc
	$(foreach view,$(VIEW_CORNERS), \
	    $(PARTITION_ENV) CORNERS=$(word 1,$(subst :, ,$(view))) VIEW_SUFFIX=$(word 2,$(subst :, ,$(view))) \
	    VIEW_SDC=$(@D)/$(PARTITION)_views.sdc VIEW_SUPPLY_PIECE=$(VIEW_SUPPLY_PIECE) \
	    $(call run_layout,flow/partition/views.tcl,$(PARTITION_DIR)/views_$(word 2,$(subst :, ,$(view))).log);)
	@ls $(@D)/$(PARTITION).lef $(@D)/$(PARTITION)_ss.lib $(@D)/$(PARTITION)_tt.lib $(@D)/$(PARTITION)_ff.lib

views: $(PARTITION_DIR)/views/$(PARTITION)_tt.lib

# Whole sign-off of the routed partition
# at both speed grades. -k carries on to the second after a miss in the first.
# SIGNOFF_ARGS=--record renews the figures of runs/signoff.csv after a change
# that moves them.
PARTITION_SIGNOFF_CONFIGS ?= $(PARTITION)_1125 $(PARTITION)
SIGNOFF_ARGS ?=

partition-signoff: $(PARTITION_DIR)/final.gds views
	@failed=0; \
	for config in $(PARTITION_SIGNOFF_CONFIGS); do \
	    echo "signoff run signoff/$$config.toml -j $(THREADS) --out $(BUILD)/signoff/$$config $(SIGNOFF_ARGS)"; \
	    signoff run signoff/$$config.toml -j $(THREADS) --out $(BUILD)/signoff/$$config $(SIGNOFF_ARGS) || failed=1; \
	done; \
	exit $$failed

# The same checks in shift mode
PARTITION_SHIFT_SDC ?= constraints/$(GRADE)/$(PARTITION)_shift.sdc
$(eval $(call stage_key,$(PARTITION_DIR)/shift_checks.key,flow/partition/check_mode.tcl $(PARTITION_LOAD) \
    flow/checks.tcl $(PARTITION_SHIFT_SDC) $(GRADE_PERIOD_SDC) constraints/$(PARTITION)_shift.sdc,,$(PARTITION_DIR)/place.key))

$(PARTITION_DIR)/shift_checks.pass: $(PARTITION_DIR)/shift_checks.key $(PARTITION_DIR)/place.odb
	$(PARTITION_ENV) SDC_FILE=$(PARTITION_SHIFT_SDC) \
	    $(call run_layout,flow/partition/check_mode.tcl,$(PARTITION_DIR)/shift_checks.log)
	@grep -h "^checks:" $(PARTITION_DIR)/shift_checks.log
	@touch $@

# Abstract of the placed partition for the top level
# The timing views come from the constraints without their driving cell,
# which would otherwise count into every arc of the view.
$(eval $(call stage_key,$(PARTITION_DIR)/abstract.key,flow/partition/abstract.tcl $(PARTITION_LOAD),,$(PARTITION_DIR)/place.key))

$(PARTITION_DIR)/views/$(PARTITION).lef: $(PARTITION_DIR)/abstract.key $(PARTITION_DIR)/place.odb
	@mkdir -p $(@D)
	cat $(GRADE_PERIOD_SDC) > $(@D)/$(PARTITION)_abstract.sdc
	cat $(PARTITION_SDC_BODY) | grep -v set_driving_cell >> $(@D)/$(PARTITION)_abstract.sdc
	$(PARTITION_ENV) CORNERS=fast ABSTRACT_SDC=$(@D)/$(PARTITION)_abstract.sdc \
	    $(call run_layout,flow/partition/abstract.tcl,$(PARTITION_DIR)/abstract_fast.log)
	$(PARTITION_ENV) CORNERS=slow ABSTRACT_SDC=$(@D)/$(PARTITION)_abstract.sdc \
	    $(call run_layout,flow/partition/abstract.tcl,$(PARTITION_DIR)/abstract_slow.log)

abstract: $(PARTITION_DIR)/views/$(PARTITION).lef

# Equivalence of the placed netlist with the RTL, scan held off
$(eval $(call stage_key,$(PARTITION_DIR)/equivalence.key,$(PARTITION_FILES) $(EQUIVALENCE_INPUTS),,$(PARTITION_DIR)/place.key))

$(PARTITION_DIR)/equivalence.pass: EQ_TOP          = $(PARTITION)
$(PARTITION_DIR)/equivalence.pass: EQ_FILES        = $(PARTITION_FILES)
$(PARTITION_DIR)/equivalence.pass: EQ_NETLIST      = $(PARTITION_DIR)/place.v
$(PARTITION_DIR)/equivalence.pass: EQ_STAGES       = $(PARTITION_DIR)/synth/stages
$(PARTITION_DIR)/equivalence.pass: EQ_LIBS         = $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)
$(PARTITION_DIR)/equivalence.pass: EQ_CLOCKS       = clk
$(PARTITION_DIR)/equivalence.pass: EQ_CONSTANTS    = scan_en=0
$(PARTITION_DIR)/equivalence.pass: EQ_REMOVE_PORTS = scan_out
$(PARTITION_DIR)/equivalence.pass: EQ_DIR          = $(shell readlink -m $(PARTITION_DIR))/equivalence
$(PARTITION_DIR)/equivalence.pass: $(PARTITION_DIR)/equivalence.key $(PARTITION_DIR)/place.odb
	$(run_equivalence)
	@touch $@

equivalence: $(PARTITION_DIR)/equivalence.pass

# Setup slack of the spare regions on the routed layouts, from which the
# specification derives the spare reach limits
.PHONY: region-slack
region-slack:
	$(PARTITION_ENV) TOP_DESIGN=$(TOP) \
	    $(call run_layout,scripts/region_slack.tcl,$(PARTITION_DIR)/region_slack.log)
	@tail -2 $(PARTITION_DIR)/region_slack.log
	$(TOP_ENV) TOP_DESIGN=$(TOP) $(call run_layout,scripts/region_slack.tcl,$(TOP_DIR)/region_slack.log)
	@tail -2 $(TOP_DIR)/region_slack.log

# One script of one's own in the partition's stage settings, for inspection
partition-script:
	$(PARTITION_ENV) $(call run_layout,$(SCRIPT),$(PARTITION_DIR)/$(notdir $(basename $(SCRIPT))).log)

# ==============================================================================
# Continuous integration
# ==============================================================================

ci-flow: place $(PARTITION_DIR)/shift_checks.pass equivalence

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci

# Benches and mutants at both levels, the partition flow through placement
# with its equivalence proof, early sign-off and the floorplan checks
ci:
	scripts/ci.sh

# ==============================================================================
# Pictures
# ==============================================================================

.PHONY: pictures pictures-b

# Every picture is a floorplan drawn by scripts/floorplan_picture.py from the
# routed DEF, with the cells' and macros' LEF, and no routing.
PICTURE       = python3 scripts/floorplan_picture.py --lef $(SC_LEF) $(ADDITIONAL_LEFS) $(TOP_MACRO_LEFS) \
                    --legend 11
PICTURE_TOP   = --def $(TOP_DIR)/final.def --block $(PARTITION) $(PARTITION_DIR)/final.def \
                    --footprint $(TOP_DIR)/footprint.tcl
PICTURE_SPINE = $$(sed -n 's/^set footprint(spine) *{\([^}]*\)}/\1/p' $(TOP_DIR)/footprint.tcl | \
                    awk '{print $$1 - 12, $$2 - 0.3, $$3 + 12, $$4 + 0.3}')

# The README's strip and the partition, and the spare maps of the partition
# and of the spine with its neighbours: spare gates and tie cells red, spare
# flops blue
pictures: $(TOP_DIR)/final.odb $(PARTITION_DIR)/final.odb
	$(PICTURE) $(PICTURE_TOP) --labels --width 1200 --picture doc/images/layout.png
	$(PICTURE) --def $(PARTITION_DIR)/final.def --width 480 --picture doc/images/acq_subcarrier.png
	$(PICTURE) --def $(PARTITION_DIR)/final.def --spares --width 480 --picture doc/images/spares_partition.png
	$(PICTURE) $(PICTURE_TOP) --spares --width 480 --picture doc/images/spares_spine.png --window $(PICTURE_SPINE)

# Outline B's strip and partition: make OUTLINE=b pictures-b
pictures-b: $(TOP_DIR)/final.odb $(PARTITION_DIR)/final.odb
	$(PICTURE) $(PICTURE_TOP) --labels --width 1200 --picture doc/images/layout_b.png
	$(PICTURE) --def $(PARTITION_DIR)/final.def --width 480 --picture doc/images/partition_b.png

# ==============================================================================
# Sign-off of every level
# ==============================================================================

.PHONY: signoff own-checks

# The project's own scripts beside the sign-off command, flat timing at each
# grade that the outline is signed off at: both for the base, the standard
# grade for outline B, whose GRADE is that one
OWN_FLAT_TIMING ?= flat-timing flat-timing-standard
own-checks: scan-shift scan-shift-top $(OWN_FLAT_TIMING) skew-top check-floorplan-partition \
            check-floorplan-top check-floorplan-routed \
            xcheck check-vt check-vt-routed test-checks check-vt-routed-fault

# Every level of both outlines from the sources to GDS, the sign-off command
# on each, then the own scripts. -k carries on past a failure so that every
# miss is reported. The top takes the partition's routed views, and flat
# timing the top's sign-off parasitics, only where they exist when make reads
# its settings, so each level and then the own scripts run in a make of their
# own. The floorplan check's tests read both outlines' placed layouts, so both
# outlines' levels come before either's own scripts; signoff-base and
# signoff-b, which do one outline, place the other first.
.PHONY: signoff-base signoff-b signoff-levels
signoff: prerequisites
	$(MAKE) OUTLINE=base signoff-levels; base=$$?; \
	$(MAKE) OUTLINE=b signoff-levels; b=$$?; \
	$(MAKE) -k OUTLINE=base own-checks; base_own=$$?; \
	$(MAKE) -k OUTLINE=b own-checks; b_own=$$?; \
	echo "sign-off build: base outline $$( ((base || base_own)) && echo failed || echo passed)," \
	     "outline B $$( ((b || b_own)) && echo failed || echo passed)"; \
	exit $$(( base || b || base_own || b_own ))

signoff-base: prerequisites
	$(MAKE) OUTLINE=base signoff-levels; levels=$$?; \
	$(MAKE) OUTLINE=b place place-top; other=$$?; \
	$(MAKE) -k OUTLINE=base own-checks; own=$$?; \
	exit $$(( levels || other || own ))

signoff-b: prerequisites
	$(MAKE) OUTLINE=b signoff-levels; levels=$$?; \
	$(MAKE) OUTLINE=base place place-top; other=$$?; \
	$(MAKE) -k OUTLINE=b own-checks; own=$$?; \
	exit $$(( levels || other || own ))

signoff-levels:
	$(MAKE) -k partition-signoff; partition=$$?; \
	$(MAKE) -k top-signoff; top=$$?; \
	exit $$(( partition || top ))

# Everything that the sign-off build calls, looked for before it starts, so
# that a missing program stops it at once and not after the layouts
PREREQUISITE_COMMANDS = signoff python3 patch md5sum sed awk
PREREQUISITE_MODULES  = pytest klayout.db klayout.lay tomllib

.PHONY: prerequisites
prerequisites: tools-present
	@missing=; \
	for command in $(PREREQUISITE_COMMANDS); do \
	    command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	for module in $(PREREQUISITE_MODULES); do \
	    python3 -c "import $$module" 2> /dev/null || missing="$$missing python3:$$module"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL  missing before sign-off:$$missing"; exit 1; fi; \
	echo "PASS  every program and Python module of the sign-off build is present"

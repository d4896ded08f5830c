# ------------------------------------------------------------------------------
# eco.mk
# Metal-only ECO of release 1.2: patched sources, resynthesis, the ECO
# on the routed top database from spare cells, and its GDS
# ------------------------------------------------------------------------------

.PHONY: eco eco-plan eco-tree eco-synth eco-layout eco-routes eco-stages eco-skew eco-signoff eco-own-checks eco-handoff eco-slack-table eco-pictures

# The ECO of release 1.3. Its patches of the RTL, the bench and the reference
# model stand in eco/$(ECO), and make applies them to a copy under build/, so
# that rtl/, tb/, model/, tests/, constraints/ and flow/ stay release 1.2's.
ECO       ?= held_flag
ECO_DIR    = eco/$(ECO)
ECO_BUILD ?= build/eco/$(ECO)
ECO_SRC    = $(ECO_BUILD)/src

# ==============================================================================
# Patched sources
# ==============================================================================

# rtl/, tb/, model/ and tests/ are copied and the patches are applied in
# name order. Where a patch changes the model or the case generator, the
# top level's cases are written again from the patched model.
ECO_PATCHES     = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREE_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc' 2> /dev/null)) $(ECO_PATCHES)
$(eval $(call top_stage_key,$(ECO_SRC)/tree.key,$(ECO_TREE_INPUTS),,))

$(ECO_SRC)/tree.done: $(ECO_SRC)/tree.key
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	cp -r rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@if cat $(ECO_PATCHES) | grep -q '^+++ b/\(model\|tests\)/'; then \
	    echo "writing the top level's cases from the patched model"; \
	    python3 $(ECO_SRC)/tests/gen_cases.py --only top > $(ECO_BUILD)/cases.log 2>&1 \
	      || { tail -20 $(ECO_BUILD)/cases.log; exit 1; }; \
	    grep -h "results, status" $(ECO_BUILD)/cases.log; \
	fi
	@touch $@

eco-tree: $(ECO_SRC)/tree.done

# ==============================================================================
# Resynthesis of the patched RTL
# ==============================================================================

# The top level as release 1.2 synthesizes it, from the patched files, with
# the same script, settings, constraints and partition views.
ECO_TOP_FILES = $(addprefix $(ECO_SRC)/,$(TOP_FILES))
ECO_SYNTH_DIR = $(ECO_BUILD)/synth

$(eval $(call top_stage_key,$(ECO_SYNTH_DIR)/synth.key,$(TOP_SYNTH_SDC) $(TOP_SDC_INCLUDES) tools/synth.tcl \
    $(TOP_SLOW_MACRO_LIBS),$(SLOW_LIB_FILES) $(DONT_USE_CELLS),$(ECO_SRC)/tree.key))

$(ECO_SYNTH_DIR)/synth.v: SYNTH_TOP        = $(TOP)
$(ECO_SYNTH_DIR)/synth.v: SYNTH_FILES      = $(ECO_TOP_FILES)
$(ECO_SYNTH_DIR)/synth.v: SYNTH_BLACKBOXES = $(TOP_PARTITION) deskew_pll
$(ECO_SYNTH_DIR)/synth.v: SYNTH_LIBS       = $(SLOW_LIB_FILES) $(TOP_SLOW_MACRO_LIBS)
$(ECO_SYNTH_DIR)/synth.v: SYNTH_SDC        = $(TOP_SYNTH_SDC)
$(ECO_SYNTH_DIR)/synth.v: SYNTH_SDC_DIRS   = /opt/signoff constraints
$(ECO_SYNTH_DIR)/synth.v: SYNTH_DONT_USE   = $(DONT_USE_CELLS)
$(ECO_SYNTH_DIR)/synth.v: SYNTH_PARAMS     =
$(ECO_SYNTH_DIR)/synth.v: SYNTH_DIR        = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.key $(ECO_SRC)/tree.done
	$(run_synthesis)
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# ==============================================================================
# Plan
# ==============================================================================

# Taps, spare distances and the slack expected from a trial connection, on
# release 1.2's routed top, before any layout work. The nets of the fix are
# routed on M2 to M5, so that M6 and above keep release 1.2's wires.
ECO_MAX_ROUTING_LAYER = M5
ECO_ENV = $(subst RESULTS_DIR=$(TOP_DIR),RESULTS_DIR=$(ECO_BUILD),$(TOP_ENV)) \
          ECO_START_DB=$(TOP_DIR)/final.odb ECO_START_SPEF=$(TOP_DIR)/final.spef \
          ECO_SCRIPTS=eco/scripts ECO_CONNECT=$(ECO_DIR)/connect.tcl \
          ECO_MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) ECO_USED_SPARES=$(ECO_DIR)/used_spares.txt

eco-plan: $(TOP_DIR)/final.odb
	@mkdir -p $(ECO_BUILD)/reports
	$(ECO_ENV) ECO_PLAN_REPORT=$(ECO_BUILD)/reports/plan.txt \
	    $(call run_layout,eco/scripts/eco_plan.tcl,$(ECO_BUILD)/plan.log)
	@cat $(ECO_BUILD)/reports/plan.txt

# ==============================================================================
# ECO on the routed top level
# ==============================================================================

ECO_LAYOUT_INPUTS = eco/scripts/eco_layout.tcl eco/scripts/eco_query.tcl $(ECO_DIR)/connect.tcl \
                    $(ECO_DIR)/used_spares.txt \
                    $(TOP_LOAD) flow/common/route.tcl $(TOP_SDC) $(TOP_SDC_INCLUDES)
$(eval $(call top_stage_key,$(ECO_BUILD)/layout.key,$(ECO_LAYOUT_INPUTS),$(TOP_ROUTE_SETTINGS) \
    $(ECO_MAX_ROUTING_LAYER) $(SPARE_TIE_FANOUT),$(TOP_DIR)/route.key))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.key $(TOP_DIR)/final.odb
	@mkdir -p $(ECO_BUILD)/reports
	$(ECO_ENV) $(call run_layout,eco/scripts/eco_layout.tcl,$(ECO_BUILD)/layout.log)
	@grep -h "^move \|^tie \|^freed inputs\|^nets touched\|^router violations\|^cells added\|^eco_\(global_route\|route\) " \
	    $(ECO_BUILD)/layout.log

eco-layout: $(ECO_BUILD)/final.odb

# ==============================================================================
# Cells, nets and layers changed
# ==============================================================================

# The start and the ECO's DEF compared: no cell may change, and no wire or
# via on V5 and above. The ceiling on rerouted nets is derived in the ECO's
# targets document.
ECO_FROZEN_LAYERS = V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
ECO_MAX_REROUTED  = 21

$(ECO_BUILD)/routes.pass: $(ECO_BUILD)/final.odb eco/scripts/compare_routes.py
	@rm -f $@
	python3 eco/scripts/compare_routes.py --start $(TOP_DIR)/final.def --eco $(ECO_BUILD)/final.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEFS) $(ADDITIONAL_LEFS) \
	    --touched $(ECO_BUILD)/reports/eco_touched_nets.txt --frozen-layers $(ECO_FROZEN_LAYERS) \
	    --max-rerouted $(ECO_MAX_REROUTED) --report $(ECO_BUILD)/reports/routes.txt
	@touch $@

eco-routes: $(ECO_BUILD)/routes.pass

# ==============================================================================
# GDS
# ==============================================================================

$(eval $(call top_stage_key,$(ECO_BUILD)/gds.key,flow/gds.py $(TOP_PARTITION_GDS),$(TOP_GDS_FILES) \
    $(TOP_BLACK_BOXES),$(ECO_BUILD)/layout.key))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.key $(ECO_BUILD)/final.odb
	python3 flow/gds.py --def $(ECO_BUILD)/final.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEFS) \
	    --gds $(TOP_GDS_FILES) --block $(TOP_PARTITION) $(TOP_PARTITION_GDS) \
	    --black-box $(TOP_BLACK_BOXES) \
	    --output $@ \
	    --picture $(ECO_BUILD)/$(TOP).png 2400 \
	    > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@cat $(ECO_BUILD)/gds.log

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/routes.pass

# ==============================================================================
# Clock skew across both levels
# ==============================================================================

# As skew-top, on the ECO's netlist and its own extraction
ECO_SKEW_INPUTS = flow/top/clock_skew.tcl $(TOP_SDC) $(TOP_SDC_INCLUDES) \
                  build/$(TOP_PARTITION)/final.v build/$(TOP_PARTITION)/final.spef
$(eval $(call top_stage_key,$(ECO_BUILD)/skew.key,$(ECO_SKEW_INPUTS),$(TOP_SKEW_LIMIT) $(TOP_INSERTION_LIMIT) \
    $(TOP_SKEW_CORNERS),$(ECO_BUILD)/layout.key))

$(ECO_BUILD)/skew.pass: $(ECO_BUILD)/skew.key $(ECO_BUILD)/final.odb
	@rm -f $@
	@mkdir -p $(ECO_BUILD)/reports
	$(foreach corner,$(TOP_SKEW_CORNERS), \
	    $(ECO_ENV) CORNERS=$(word 1,$(subst :, ,$(corner))) \
	    SKEW_LIMIT=$(TOP_SKEW_LIMIT) INSERTION_LIMIT=$(TOP_INSERTION_LIMIT) \
	    SKEW_TOP_NETLIST=$(ECO_BUILD)/final.v SKEW_TOP_SPEF=$(ECO_BUILD)/final.spef \
	    SKEW_PARTITION_NETLIST=build/$(TOP_PARTITION)/final.v \
	    SKEW_PARTITION_SPEF=build/$(TOP_PARTITION)/final.spef \
	    SKEW_PLL_LIB=views/deskew_pll_$(word 2,$(subst :, ,$(corner))).lib \
	    SKEW_REPORT=$(ECO_BUILD)/reports/skew_$(word 2,$(subst :, ,$(corner))).txt \
	    $(call run_layout,flow/top/clock_skew.tcl,$(ECO_BUILD)/skew_$(word 2,$(subst :, ,$(corner))).log) \
	    && tail -1 $(ECO_BUILD)/skew_$(word 2,$(subst :, ,$(corner))).log;)
	@cat $(ECO_BUILD)/reports/skew_ss.txt
	@touch $@

eco-skew: $(ECO_BUILD)/skew.pass

# ==============================================================================
# Sign-off
# ==============================================================================

ECO_SIGNOFF        = $(TOP)_eco
ECO_SIGNOFF_INPUTS = signoff/$(ECO_SIGNOFF).toml signoff/$(TOP).limits.toml $(ECO_DIR)/design.json \
                     $(wildcard constraints/$(TOP)_*.sdc)
$(eval $(call top_stage_key,$(ECO_BUILD)/signoff.key,$(ECO_SIGNOFF_INPUTS),,$(ECO_BUILD)/gds.key $(ECO_SRC)/tree.key))

$(ECO_BUILD)/signoff.pass: $(ECO_BUILD)/signoff.key $(ECO_BUILD)/final.gds $(ECO_BUILD)/routes.pass \
        $(ECO_BUILD)/skew.pass $(ECO_SYNTH_DIR)/synth.v
	@rm -f $@
	signoff run signoff/$(ECO_SIGNOFF).toml --out build/signoff/$(ECO_SIGNOFF)
	@touch $@

eco-signoff: $(ECO_BUILD)/signoff.pass

# ==============================================================================
# Spare stage delays
# ==============================================================================

# Each rewired stage at SS on the routed ECO with its own extraction, the
# added delay of each old driver against the start, and the reach formula
# of the specification at each stage's distances
ECO_STAGES = $(ECO_BUILD)/reports/stages

$(ECO_STAGES).csv: $(ECO_BUILD)/final.odb eco/scripts/stage_delays.tcl eco/scripts/stage_table.py
	$(ECO_ENV) STAGE_MODE=eco STAGE_DB=$(ECO_BUILD)/final.odb STAGE_SPEF=$(ECO_BUILD)/final.spef \
	    STAGE_REPORT=$(ECO_STAGES)_eco.csv \
	    $(call run_layout,eco/scripts/stage_delays.tcl,$(ECO_BUILD)/stages_eco.log)
	$(ECO_ENV) STAGE_MODE=start STAGE_DB=$(TOP_DIR)/final.odb STAGE_SPEF=$(TOP_DIR)/final.spef \
	    STAGE_REPORT=$(ECO_STAGES)_start.csv \
	    STAGE_DRIVERS="$$(awk -F, 'NR > 2 && $$4 !~ /^spare_/ && $$8 !~ /CLK$$/ {print $$4}' $(ECO_STAGES)_eco.csv)" \
	    $(call run_layout,eco/scripts/stage_delays.tcl,$(ECO_BUILD)/stages_start.log)
	python3 eco/scripts/stage_table.py --stages $(ECO_STAGES)_eco.csv --start-drivers $(ECO_STAGES)_start.csv \
	    --liberty $(SLOW_LIB_FILES) --output $@

eco-stages: $(ECO_STAGES).csv

# ==============================================================================
# Timing before and after
# ==============================================================================

# Setup and hold by mode and corner, from release 1.2's sign-off report and
# the ECO's
eco-slack-table:
	python3 eco/scripts/slack_table.py build/signoff/$(TOP)/report.json \
	    build/signoff/$(ECO_SIGNOFF)/report.json

# ==============================================================================
# Own checks on the ECO
# ==============================================================================

# Release 1.2's own scripts, pointed at the ECO's layout, netlist and RTL.
# The partition is release 1.2's, so only the top's items run again. The
# spare items take the spares that the ECO used from its list.
ECO_USED_SPARES  = $(ECO_DIR)/used_spares.txt
ECO_XCHECK_FILES = $(addprefix $(ECO_SRC)/,$(XCHECK_FILES))

eco-own-checks: $(ECO_SRC)/tree.done
	@status=0; \
	$(MAKE) --no-print-directory eco-routes || status=1; \
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v \
	    SCAN_DIR=$(ECO_BUILD)/scan || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_SIGNOFF=build/signoff/$(ECO_SIGNOFF) \
	    FLAT_DIR=$(ECO_BUILD)/flat || status=1; \
	$(MAKE) --no-print-directory eco-skew || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top CHECK_PARTITION_DEF=build/$(TOP_PARTITION)/final.def \
	    CHECK_TOP_DEF=$(ECO_BUILD)/final.def CHECK_TOP_USED_SPARES=$(ECO_USED_SPARES) || status=1; \
	$(MAKE) --no-print-directory check-vt CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_FILES='$(ECO_XCHECK_FILES)' \
	    CHECKS_DIR=$(ECO_BUILD)/checks || status=1; \
	exit $$status

# ==============================================================================
# Hand-off of release 1.3
# ==============================================================================

# Release 1.2's hand-off recipes on the ECO's database, beside release 1.2's
# own. The partition, the PLL, the top's abstract and the mode constraints
# must come out as they were, and the top's layout, netlists, parasitics and
# spare map must not.
ECO_HANDOFF_DIR     ?= build/handoff_1_3
ECO_HANDOFF_WORK    ?= build/handoff_1_3_work
ECO_HANDOFF_SAME     = $(TOP_PARTITION)* deskew_pll* $(TOP).lef constraints/* sdc/$(TOP_PARTITION)_*
ECO_HANDOFF_CHANGED  = $(TOP).gds $(TOP).v $(TOP)_flat.v $(TOP).spef $(TOP)_spares.csv

eco-handoff: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_TOP_DIR=$(ECO_BUILD) \
	    HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_HANDOFF_WORK) \
	    HANDOFF_TOP_USED_SPARES=$(ECO_USED_SPARES)
	python3 eco/scripts/compare_handoffs.py --before $(HANDOFF_DIR)/manifest.txt \
	    --after $(ECO_HANDOFF_DIR)/manifest.txt --same $(ECO_HANDOFF_SAME) \
	    --changed $(ECO_HANDOFF_CHANGED) --report $(ECO_HANDOFF_DIR)/against_1_2.txt

# ==============================================================================
# Pictures
# ==============================================================================

# The spine of release 1.3 with the spares that the ECO used marked
eco-pictures: $(ECO_BUILD)/final.gds
	@mkdir -p build/pictures
	python3 scripts/spare_picture.py --gds $(ECO_BUILD)/final.gds --def $(ECO_BUILD)/final.def \
	    --used-spares $(ECO_USED_SPARES) \
	    --picture doc/images/spares_spine_eco.png --width 480 --scratch build/pictures/eco_marked.gds \
	    --window $$(sed -n 's/^set footprint(spine) *{\([^}]*\)}/\1/p' $(TOP_DIR)/footprint.tcl | \
	        awk '{print $$1 - 12, $$2 - 0.3, $$3 + 12, $$4 + 0.3}')

# ==============================================================================
# Paths into the changed endpoints
# ==============================================================================

# Setup and hold at the new register and at the read word bit that it feeds,
# on release 1.2's routed top and on the ECO, each with its own extraction
ECO_PATHS_ENDPOINTS = spare_g11_flop0/D u_spine.u_regs.read_data\[11\]$$_DFFE_PP_/D

$(ECO_BUILD)/reports/eco_paths_%.txt: eco/scripts/eco_paths.tcl $(ECO_BUILD)/final.odb
	@mkdir -p $(@D)
	$(ECO_ENV) ECO_PATHS_DB=$(if $(filter release,$*),$(TOP_DIR),$(ECO_BUILD))/final.odb \
	    ECO_PATHS_SPEF=$(if $(filter release,$*),$(TOP_DIR),$(ECO_BUILD))/final.spef ECO_PATHS_REPORT=$@ \
	    ECO_PATHS_ENDPOINTS='$(ECO_PATHS_ENDPOINTS)' \
	    $(call run_layout,eco/scripts/eco_paths.tcl,$(ECO_BUILD)/eco_paths_$*.log)
	@cat $@

eco-paths: $(ECO_BUILD)/reports/eco_paths_release.txt $(ECO_BUILD)/reports/eco_paths_eco.txt

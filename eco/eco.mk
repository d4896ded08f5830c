# ------------------------------------------------------------------------------
# eco.mk
# Functional ECO of release 1.0: patched sources, resynthesis, netlist
# difference, the ECO on the routed top database, and its GDS
# ------------------------------------------------------------------------------

.PHONY: eco eco-tree eco-synth eco-difference eco-patch eco-skew eco-signoff eco-frozen-except eco-own-checks eco-handoff eco-pictures eco-paths

# The ECO of release 1.1. Its patches of the RTL, the bench and the reference
# model stand in eco/$(ECO), and make applies them to a copy under build/, so
# that rtl/, tb/, model/, tests/, constraints/ and flow/ stay release 1.0's.
ECO       ?= hold_last_good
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

# The top level as release 1.0 synthesizes it, from the patched files, with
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
# Netlist difference
# ==============================================================================

# Release 1.0's synthesized top level against the resynthesized patched RTL,
# register by register. The compare points that differ name the registers
# whose fan-in cones the ECO copies.
ECO_DIFF_DIR         = $(ECO_BUILD)/difference
ECO_EQUIVALENCE_LIBS = $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_SLOW_MACRO_LIBS)

$(eval $(call top_stage_key,$(ECO_BUILD)/difference.key,$(NETLIST_DIFFERENCE_INPUTS) \
    $(TOP_DIR)/synth/synth.v $(ECO_SYNTH_DIR)/synth.v,$(ECO_EQUIVALENCE_LIBS),$(ECO_SYNTH_DIR)/synth.key))

$(ECO_DIFF_DIR)/differences.txt: NEQ_TOP       = $(TOP)
$(ECO_DIFF_DIR)/differences.txt: NEQ_GOLDEN    = $(TOP_DIR)/synth/synth.v
$(ECO_DIFF_DIR)/differences.txt: NEQ_CANDIDATE = $(ECO_SYNTH_DIR)/synth.v
$(ECO_DIFF_DIR)/differences.txt: NEQ_LIBS      = $(abspath $(ECO_EQUIVALENCE_LIBS))
$(ECO_DIFF_DIR)/differences.txt: NEQ_CLOCKS    = ref_clk reg_clk scan_clk
$(ECO_DIFF_DIR)/differences.txt: NEQ_DIR       = $(shell readlink -m $(ECO_DIFF_DIR))
$(ECO_DIFF_DIR)/differences.txt: $(ECO_BUILD)/difference.key $(ECO_SYNTH_DIR)/synth.v $(TOP_DIR)/synth/synth.v
	$(run_netlist_difference)

eco-difference: $(ECO_DIFF_DIR)/differences.txt

# ==============================================================================
# Patch
# ==============================================================================

# The fan-in cones of the registers that differ, taken from the patched
# netlist down to nets that the routed database already carries, and the
# gates that the reconnection leaves dead, predicted on the routed netlist.
ECO_PATCH      = $(ECO_BUILD)/patch.json
ECO_PATCH_LEFS = $(SC_LEF) $(TOP_MACRO_LEFS) $(ADDITIONAL_LEFS)

$(eval $(call top_stage_key,$(ECO_BUILD)/patch.key,eco/scripts/eco_patch.py scripts/flatten_netlist.py \
    $(ECO_DIFF_DIR)/differences.txt $(ECO_SYNTH_DIR)/synth.v $(TOP_DIR)/final.v $(ECO_PATCH_LEFS),,\
    $(ECO_BUILD)/difference.key))

$(ECO_PATCH): $(ECO_BUILD)/patch.key $(ECO_DIFF_DIR)/differences.txt $(TOP_DIR)/final.odb
	python3 eco/scripts/eco_patch.py --top $(TOP) \
	    --patched $(ECO_SYNTH_DIR)/synth.v --routed $(TOP_DIR)/final.v \
	    --differences $(ECO_DIFF_DIR)/differences.txt --lef $(ECO_PATCH_LEFS) \
	    --patch $@ --tcl $(ECO_BUILD)/patch.tcl --report $(ECO_BUILD)/patch.txt

eco-patch: $(ECO_PATCH)

# ==============================================================================
# ECO on the routed top level
# ==============================================================================

ECO_ENV = $(subst RESULTS_DIR=$(TOP_DIR),RESULTS_DIR=$(ECO_BUILD),$(TOP_ENV)) \
          ECO_START_DB=$(TOP_DIR)/final.odb ECO_PATCH=$(ECO_BUILD)/patch.tcl

ECO_LAYOUT_INPUTS = eco/scripts/eco_layout.tcl $(TOP_LOAD) flow/common/route.tcl $(TOP_SDC) $(TOP_SDC_INCLUDES)
$(eval $(call top_stage_key,$(ECO_BUILD)/layout.key,$(ECO_LAYOUT_INPUTS),$(TOP_ROUTE_SETTINGS) \
    $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(TNS_END_PERCENT),$(ECO_BUILD)/patch.key $(TOP_DIR)/route.key))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.key $(ECO_PATCH)
	$(ECO_ENV) $(call run_layout,eco/scripts/eco_layout.tcl,$(ECO_BUILD)/layout.log)
	@grep -h "^patch:\|^sweep:\|^after repair:\|^router violations\|^eco_\(global_route\|route\) \|^worst slack\|^tns" \
	    $(ECO_BUILD)/layout.log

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

# The strip and the changed area, with added cells red and removed ones blue
$(ECO_BUILD)/eco_detail.png: $(ECO_BUILD)/final.gds eco/scripts/eco_picture.py
	python3 eco/scripts/eco_picture.py --gds $< --start-def $(TOP_DIR)/final.def \
	    --eco-def $(ECO_BUILD)/final.def --picture $(ECO_BUILD)/eco_marked.png --detail $@ \
	    --scratch $(ECO_BUILD)/marked.gds

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/eco_detail.png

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

# The frozen check's exceptions in the configuration must be the cells that
# this build of the ECO removed.
ECO_SIGNOFF        = $(TOP)_eco
ECO_SIGNOFF_INPUTS = signoff/$(ECO_SIGNOFF).toml signoff/$(TOP).limits.toml $(ECO_DIR)/design.json \
                     $(wildcard constraints/$(TOP)_*.sdc)
$(eval $(call top_stage_key,$(ECO_BUILD)/signoff.key,$(ECO_SIGNOFF_INPUTS),,$(ECO_BUILD)/gds.key $(ECO_SRC)/tree.key))

$(ECO_BUILD)/signoff.pass: $(ECO_BUILD)/signoff.key $(ECO_BUILD)/final.gds $(ECO_BUILD)/skew.pass
	@rm -f $@
	python3 eco/scripts/frozen_except.py --check $(ECO_BUILD)/reports/eco_removed.txt signoff/$(ECO_SIGNOFF).toml
	signoff run signoff/$(ECO_SIGNOFF).toml --out build/signoff/$(ECO_SIGNOFF)
	@touch $@

eco-signoff: $(ECO_BUILD)/signoff.pass

# Writes the removal list of the current build into the configuration
eco-frozen-except: $(ECO_BUILD)/final.odb
	python3 eco/scripts/frozen_except.py $(ECO_BUILD)/reports/eco_removed.txt signoff/$(ECO_SIGNOFF).toml

# ==============================================================================
# Own checks on the ECO
# ==============================================================================

# Release 1.0's own scripts, pointed at the ECO's layout, netlist and RTL.
# The partition is release 1.0's, so only the top's items run again.
ECO_XCHECK_FILES = $(addprefix $(ECO_SRC)/,$(XCHECK_FILES))

eco-own-checks: $(ECO_SRC)/tree.done
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v \
	    SCAN_DIR=$(ECO_BUILD)/scan || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_SIGNOFF=build/signoff/$(ECO_SIGNOFF) \
	    FLAT_DIR=$(ECO_BUILD)/flat || status=1; \
	$(MAKE) --no-print-directory eco-skew || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top CHECK_TOP_DEF=$(ECO_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory check-vt CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory xcheck test-checks XCHECK_FILES='$(ECO_XCHECK_FILES)' \
	    CHECKS_DIR=$(ECO_BUILD)/checks || status=1; \
	exit $$status

# ==============================================================================
# Hand-off of release 1.1
# ==============================================================================

# Release 1.0's hand-off recipes on the ECO's database, beside release 1.0's
# own. The partition, the PLL, the top's abstract and the mode constraints
# must come out as they were, and the top's layout and netlists must not.
ECO_HANDOFF_DIR  ?= build/handoff_1_1
ECO_HANDOFF_WORK ?= build/handoff_1_1_work
ECO_HANDOFF_SAME  = $(TOP_PARTITION)* deskew_pll* $(TOP).lef constraints/* sdc/$(TOP_PARTITION)_*
ECO_HANDOFF_CHANGED = $(TOP).gds $(TOP).v $(TOP)_flat.v $(TOP).spef

eco-handoff: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_TOP_DIR=$(ECO_BUILD) \
	    HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_HANDOFF_WORK)
	python3 eco/scripts/compare_handoffs.py --before $(HANDOFF_DIR)/manifest.txt \
	    --after $(ECO_HANDOFF_DIR)/manifest.txt --same $(ECO_HANDOFF_SAME) \
	    --changed $(ECO_HANDOFF_CHANGED) --report $(ECO_HANDOFF_DIR)/against_1_0.txt

# The pictures of the README and the ECO's run record
eco-pictures: $(ECO_BUILD)/eco_detail.png
	cp $(ECO_BUILD)/eco_marked.png doc/images/eco_1_1.png
	cp $(ECO_BUILD)/eco_detail.png doc/images/eco_1_1_detail.png

# ==============================================================================
# Release 1.0 bench on the patched RTL
# ==============================================================================

.PHONY: eco-release-bench test-eco-release-bench

# Release 1.0's testbench and cases expect zeros where the patched RTL holds
# the last good results. Each case named here must therefore fail, and its
# first error must be the result given as CASE/RESULT/STATUS, the first one
# that holds a value. The target fails when a case passes or fails elsewhere.
RELEASE_BENCH_RTL   ?= $(ECO_SRC)/rtl
RELEASE_BENCH_DIR    = $(ECO_BUILD)/release_bench
RELEASE_BENCH_CASES  = markers/2/5bf levels/1/300 single/3/100
RELEASE_BENCH_FILES  = $(sort $(wildcard $(RELEASE_BENCH_RTL)/common/*.sv)) \
                       $(sort $(wildcard $(RELEASE_BENCH_RTL)/partition/*.sv)) \
                       $(sort $(wildcard $(RELEASE_BENCH_RTL)/spine/*.sv)) \
                       $(filter-out %/deskew_pll.sv,$(sort $(wildcard $(RELEASE_BENCH_RTL)/top/*.sv))) \
                       tb/models/deskew_pll_model.sv tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x64.sv \
                       tb/furling_acq_tb.sv

eco-release-bench: $(ECO_SRC)/tree.done
	@mkdir -p $(RELEASE_BENCH_DIR)
	@printf '%s\n' $(RELEASE_BENCH_FILES) > $(RELEASE_BENCH_DIR)/files.f
	@printf -- '-v %s\n' $(XCHECK_CELL_MODELS) >> $(RELEASE_BENCH_DIR)/files.f
	@echo "release 1.0 bench and cases on $(RELEASE_BENCH_RTL)"
	@for entry in $(RELEASE_BENCH_CASES); do \
	    IFS=/ read -r name result status <<< "$$entry"; \
	    log=$(RELEASE_BENCH_DIR)/$$name.log; \
	    $(call four_state_simulation,$(RELEASE_BENCH_DIR)/files.f,furling_acq_tb,1,+test=$$name,$$log); \
	    first=$$(grep -m 1 "^ERROR" $$log); \
	    if grep -q "^BENCH PASS" $$log; then \
	        echo "FAIL  $$name: release 1.0 bench passed, see $$log"; exit 1; \
	    fi; \
	    if ! grep -q "^BENCH FAIL" $$log; then \
	        echo "FAIL  $$name: release 1.0 bench did not finish, see $$log"; exit 1; \
	    fi; \
	    if ! grep -q "^ERROR cycle [0-9]*: result $$result is status $$status " <<< "$$first"; then \
	        echo "FAIL  $$name: first error is not result $$result with status $$status: $$first"; exit 1; \
	    fi; \
	    echo "PASS  $$name fails first at $$first" | cut -c 1-110; \
	done

# The target above must fail where the release 1.0 bench passes, on the
# release 1.0 RTL.
test-eco-release-bench: $(ECO_SRC)/tree.done
	@log=$(RELEASE_BENCH_DIR)/on_release_rtl.log; mkdir -p $(RELEASE_BENCH_DIR); \
	if $(MAKE) --no-print-directory eco-release-bench RELEASE_BENCH_RTL=rtl \
	       RELEASE_BENCH_DIR=$(RELEASE_BENCH_DIR)/release_rtl > $$log 2>&1; then \
	    echo "FAIL  eco-release-bench passed on the release 1.0 RTL, see $$log"; exit 1; \
	fi; \
	grep -q "^FAIL  markers: release 1.0 bench passed" $$log \
	    || { echo "FAIL  eco-release-bench stopped otherwise on the release 1.0 RTL, see $$log"; exit 1; }; \
	echo "PASS  eco-release-bench fails on the release 1.0 RTL"

# ==============================================================================
# Paths into the patched registers
# ==============================================================================

# Worst setup and hold at the patched registers' data inputs, on release
# 1.0's routed top and on the ECO, each with its own extraction
$(ECO_BUILD)/reports/eco_paths_%.txt: eco/scripts/eco_paths.tcl $(ECO_BUILD)/final.odb
	@mkdir -p $(@D)
	$(ECO_ENV) ECO_PATHS_DB=$(if $(filter release,$*),$(TOP_DIR),$(ECO_BUILD))/final.odb \
	    ECO_PATHS_SPEF=$(if $(filter release,$*),$(TOP_DIR),$(ECO_BUILD))/final.spef ECO_PATHS_REPORT=$@ \
	    $(call run_layout,eco/scripts/eco_paths.tcl,$(ECO_BUILD)/eco_paths_$*.log)
	@cat $@

eco-paths: $(ECO_BUILD)/reports/eco_paths_release.txt $(ECO_BUILD)/reports/eco_paths_eco.txt

# ------------------------------------------------------------------------------
# eco.mk
# Functional ECO of release 1.0: patched sources, resynthesis, netlist
# difference, the ECO on the routed top database, and its GDS
# ------------------------------------------------------------------------------

.PHONY: eco eco-tree eco-synth eco-difference eco-patch eco-skew eco-signoff eco-frozen-except eco-own-checks eco-handoff eco-pictures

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

# =======================================================================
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

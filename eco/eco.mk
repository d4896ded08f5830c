# ------------------------------------------------------------------------------
# eco.mk
# Metal-only ECO of release 1.2: patched sources, resynthesis, the ECO
# on the routed top database from spare cells, and its GDS
# ------------------------------------------------------------------------------

.PHONY: eco eco-tree eco-synth eco-skew eco-signoff eco-own-checks eco-handoff eco-pictures eco-paths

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

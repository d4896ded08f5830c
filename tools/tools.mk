# ------------------------------------------------------------------------------
# tools.mk
# Tool commands and options for the make flow
# ------------------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Layouts repeat exactly only at one thread count, so every build uses this
# one unless told otherwise.
THREADS ?= 8

GATESYN := gatesyn
LAYPNR  := laypnr
EQCHECK := eqcheck
POPPY   := poppy

# ==============================================================================
# Synthesis
# ==============================================================================

# Set per target: SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_LIBS (standard
# cells, then macros), SYNTH_SDC, SYNTH_PARAMS (NAME=VALUE words) and SYNTH_DIR.
# The netlist is $(SYNTH_DIR)/synth.v.
SYNTH_DONT_USE ?= $(DONT_USE_CELLS)
SYNTH_SDC_DIRS ?= /opt/signoff constraints

define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP='$(SYNTH_TOP)' \
	SYNTH_FILES='$(SYNTH_FILES)' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_SDC_DIRS='$(SYNTH_SDC_DIRS)' \
	SYNTH_PARAMS='$(SYNTH_PARAMS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_DIR='$(SYNTH_DIR)' \
	SYNTH_THREADS='$(THREADS)' \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -h "^Warning: \[SDC-" $(SYNTH_DIR)/synth.log \
	  || { echo "synthesis read the constraints only in part, see $(SYNTH_DIR)/synth.log"; exit 1; }
endef

# ==============================================================================
# Layout
# ==============================================================================

# Layout hook that has the partition's stages price the power of a test of
# its ports; the flow gives it POWER_TEST_VCD and POWER_TEST_SCOPE.
POWER_TEST_HOOK := $(TOOLS_DIR)/power_test.tcl

# $(call run_layout,SCRIPT,LOG): one stage script in a fresh session
define run_layout
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# ==============================================================================
# Equivalence
# ==============================================================================

# Set per target: EQ_TOP, EQ_FILES (RTL), EQ_NETLIST, EQ_STAGES (the folder of
# synthesis stages), EQ_LIBS, EQ_CLOCKS, EQ_CONSTANTS (NAME=VALUE words),
# EQ_REMOVE_PORTS and EQ_DIR. The checker refuses paths through symbolic
# links, so EQ_DIR must be a real path, and it wants its inputs one folder
# below the job.
quote_list = $(subst $(eval) ,$(comma),$(foreach word,$(1),'$(word)'))
comma := ,

# Files of the equivalence recipe, for the stage key
EQUIVALENCE_INPUTS := $(TOOLS_DIR)/eqcheck_job.yaml $(TOOLS_DIR)/eqcheck_netlist.py

define run_equivalence
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	$(GATESYN) ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
	    $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	    --findings $(EQ_DIR)/inputs/ref.findings -o $(EQ_DIR)/inputs/ref.v $(EQ_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 $(TOOLS_DIR)/eqcheck_netlist.py $(EQ_NETLIST) $(EQ_DIR)/inputs/net.v \
	    $(addprefix --remove-port ,$(EQ_REMOVE_PORTS))
	cp -r $(EQ_STAGES) $(EQ_DIR)/inputs/stages
	@golden_x=free; \
	if grep -qE '^(x|z|undriven|full_case|parallel_case)\b' $(EQ_DIR)/inputs/ref.findings; then \
	    golden_x=dont_care; echo "reference holds unknown values: golden_x dont_care"; fi; \
	sed -e '/^#/d' \
	    -e "s|@TOP@|$(EQ_TOP)|g" \
	    -e "s|@LIBS@|$(call quote_list,$(EQ_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quote_list,$(EQ_CLOCKS))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(eval) ,$(comma) ,$(EQ_CONSTANTS)))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    $(TOOLS_DIR)/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { grep -h "Verdict\|error" eqcheck.log | tail -5; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/eqcheck.log | sed 's/.*Verdict/Verdict/' | cut -c1-120
endef

# ==============================================================================
# Equivalence of two netlists
# ==============================================================================

# Set per target: NEQ_TOP, NEQ_GOLDEN (the reference, one or more netlists,
# such as a level and its partition), NEQ_CANDIDATE (one netlist), NEQ_LIBS,
# NEQ_CLOCKS and NEQ_DIR, a real path as for EQ_DIR. Registers are paired one
# to one and macros are compared at their pins. Tap and fill cells are left
# out of both sides. The recipe writes NEQ_DIR/verdict.txt, which says
# "netlists equal" or "netlists differ", or "no answer" with the checker's
# exit code, and fails on all but the first.
NETLIST_EQUIVALENCE_INPUTS := $(TOOLS_DIR)/eqcheck_netlists_job.yaml $(TOOLS_DIR)/eqcheck_netlist.py

define run_netlist_equivalence
	@rm -rf $(NEQ_DIR) && mkdir -p $(NEQ_DIR)/inputs
	@number=0; for netlist in $(NEQ_GOLDEN); do number=$$((number + 1)); \
	    python3 $(TOOLS_DIR)/eqcheck_netlist.py $$netlist $(NEQ_DIR)/inputs/golden_$$number.v || exit 1; done
	python3 $(TOOLS_DIR)/eqcheck_netlist.py $(NEQ_CANDIDATE) $(NEQ_DIR)/inputs/candidate.v
	@golden=$$(cd $(NEQ_DIR) && ls inputs/golden_*.v | sed "s/.*/'&'/" | paste -sd, -); \
	sed -e '/^#/d' \
	    -e "s|@GOLDEN@|$$golden|" \
	    -e "s|@TOP@|$(NEQ_TOP)|g" \
	    -e "s|@LIBS@|$(call quote_list,$(NEQ_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quote_list,$(NEQ_CLOCKS))|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    $(TOOLS_DIR)/eqcheck_netlists_job.yaml > $(NEQ_DIR)/job.yaml
	@cd $(NEQ_DIR) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }; \
	code=$$(cat $(NEQ_DIR)/exit_code); \
	{ grep -h "Verdict" $(NEQ_DIR)/eqcheck.log | sed 's/.*Verdict/Verdict/' | cut -c1-160; \
	  case $$code in \
	      0) echo "netlists equal: $(NEQ_CANDIDATE) against $(NEQ_GOLDEN)" ;; \
	      1) echo "netlists differ: $(NEQ_CANDIDATE) against $(NEQ_GOLDEN)" ;; \
	      *) echo "no answer (exit $$code): see $(NEQ_DIR)/eqcheck.log" ;; \
	  esac; } > $(NEQ_DIR)/verdict.txt; \
	cat $(NEQ_DIR)/verdict.txt; \
	[ "$$code" = 0 ]
endef

# ==============================================================================
# Installation
# ==============================================================================

.PHONY: tools-present

# The four tools come with the machine image and cannot be installed by CI
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

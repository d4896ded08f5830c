# ------------------------------------------------------------------------------
# tools.mk
# Tool commands and options for the make flow
# ------------------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

THREADS ?= 4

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
SYNTH_SDC_DIRS ?= /opt/signoff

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
endef

# ==============================================================================
# Layout
# ==============================================================================

# $(call run_layout,SCRIPT,LOG): one stage script in a fresh session
define run_layout
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

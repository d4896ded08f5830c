# ------------------------------------------------------------------------------
# Makefile
# Furling-ACQ flow from RTL to placed views
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include flow/common.mk
include tools/tools.mk
-include flow/top.mk

.PHONY: FORCE synth floorplan pdn place abstract eqcheck ci-flow

FORCE:

# ==============================================================================
# Stage keys
# ==============================================================================

# A stage is remade when the content of its inputs changes, never for a date
# alone. Each stage has a key file holding the sum of its inputs and of the
# previous stage's key, and the file is rewritten only when the sum moves.
# $(call stage_key,KEY,FILES,WORDS)
define stage_key
$(1): FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ==============================================================================
# Partition acq_subcarrier
# ==============================================================================

PARTITION     := acq_subcarrier
PARTITION_DIR ?= build/$(PARTITION)
PARTITION_SDC ?= constraints/$(PARTITION)_func.sdc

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

PARTITION_ENV := DESIGN_NAME=$(PARTITION) RESULTS_DIR=$(PARTITION_DIR) \
                 SDC_FILE=$(PARTITION_SDC) FLOW_DIR=flow \
                 FOOTPRINT_TCL=$(PARTITION_DIR)/footprint.tcl

# Synthesis
$(eval $(call stage_key,$(SYNTH_RUN_DIR)/synth.key,$(PARTITION_FILES) $(PARTITION_SDC) \
    tools/synth.tcl tools/tools.mk flow/common.mk,$(SLOW_LIB_FILES) $(CORR_BITS)))

$(SYNTH_RUN_DIR)/synth.v: SYNTH_TOP    = $(PARTITION)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_FILES  = $(PARTITION_FILES)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_LIBS   = $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_SDC    = $(PARTITION_SDC)
$(SYNTH_RUN_DIR)/synth.v: SYNTH_PARAMS = $(if $(CORR_BITS),CORR_BITS=$(CORR_BITS))
$(SYNTH_RUN_DIR)/synth.v: SYNTH_DIR    = $(SYNTH_RUN_DIR)
$(SYNTH_RUN_DIR)/synth.v: $(SYNTH_RUN_DIR)/synth.key
	$(run_synthesis)
	@grep -h "FLOW-040" $(SYNTH_RUN_DIR)/synth.log

synth: $(SYNTH_RUN_DIR)/synth.v

# Floorplan
FLOORPLAN_INPUTS := flow/floorplan_partition.py flow/partition/floorplan.tcl flow/partition/load.tcl \
                    flow/scan_swap.tcl flow/common.mk $(PARTITION_SDC) $(PARTITION_DIR)/synth/synth.key
$(eval $(call stage_key,$(PARTITION_DIR)/floorplan.key,$(FLOORPLAN_INPUTS),))

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/floorplan.key $(PARTITION_DIR)/synth/synth.v
	python3 flow/floorplan_partition.py --top $(PARTITION) \
	    --netlist $(PARTITION_DIR)/synth/synth.v \
	    --cell-report $(PARTITION_DIR)/synth/synth_cells.txt \
	    --lef $(ADDITIONAL_LEFS) \
	    --utilization $(CORE_UTILIZATION) \
	    --output $(PARTITION_DIR)/footprint.tcl
	$(PARTITION_ENV) $(call run_layout,flow/partition/floorplan.tcl,$(PARTITION_DIR)/floorplan.log)

floorplan: $(PARTITION_DIR)/floorplan.odb

# Power grid
$(eval $(call stage_key,$(PARTITION_DIR)/pdn.key,flow/partition/pdn.tcl $(PARTITION_DIR)/floorplan.key,))

$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/pdn.key $(PARTITION_DIR)/floorplan.odb
	$(PARTITION_ENV) $(call run_layout,flow/partition/pdn.tcl,$(PARTITION_DIR)/pdn.log)

pdn: $(PARTITION_DIR)/pdn.odb

# Placement
$(eval $(call stage_key,$(PARTITION_DIR)/place.key,flow/partition/place.tcl flow/scan_stitch.tcl \
    flow/checks.tcl $(PARTITION_DIR)/pdn.key,))

$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/place.key $(PARTITION_DIR)/pdn.odb
	$(PARTITION_ENV) $(call run_layout,flow/partition/place.tcl,$(PARTITION_DIR)/place.log)
	@grep -h "^worst slack\|^tns\|^Design area" $(PARTITION_DIR)/place.log

place: $(PARTITION_DIR)/place.odb

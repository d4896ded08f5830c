# ------------------------------------------------------------------------------
# flat.mk
# Scan shift runs through every chain
# ------------------------------------------------------------------------------

include tools/own_checks.mk

.PHONY: scan-shift scan-shift-top scan-shift-fault

# ==============================================================================
# Scan shift
# ==============================================================================

SCAN_DIR ?= build/scan

# The top level's latest netlist, routed once it is
SCAN_PARTITION_NETLIST ?= build/acq_subcarrier/final.v
SCAN_TOP_NETLIST       ?= $(firstword $(wildcard build/furling_acq/final.v build/furling_acq/cts.v) \
                                      build/furling_acq/place.v)

SCAN_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                   $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SCAN_MODELS      = tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x64.sv
SCAN_TOP_MODELS  = $(SCAN_MODELS) tb/models/deskew_pll_model.sv

# $(call scan_prepare,OUT,LEVEL,MODELS,OPTIONS)
define scan_prepare
	python3 scripts/scan_shift.py prepare --level $(2) --out $(1) --bench tb/scan_shift_tb.sv \
	    --partition-netlist $(SCAN_PARTITION_NETLIST) --model $(3) --cell-model $(SCAN_CELL_MODELS) $(4)
endef

# $(call scan_run,OUT): the run and its check must both pass
define scan_run
	@status=0; \
	$(call gate_simulation,$(1)/files.f,scan_shift_tb,$(1)/simulation.log) || status=$$?; \
	python3 scripts/scan_shift.py check --out $(1) --log $(1)/simulation.log && [ $$status -eq 0 ] \
	  || { echo "scan shift failed, see $(1)/simulation.log"; exit 1; }
endef

scan-shift:
	$(call scan_prepare,$(SCAN_DIR)/partition,partition,$(SCAN_MODELS))
	$(call scan_run,$(SCAN_DIR)/partition)

scan-shift-top:
	@echo "top-level netlist $(SCAN_TOP_NETLIST)"
	$(call scan_prepare,$(SCAN_DIR)/top,top,$(SCAN_TOP_MODELS),--top-netlist $(SCAN_TOP_NETLIST))
	$(call scan_run,$(SCAN_DIR)/top)

# A copy of the partition with one scan input moved two flops back on chain 2
# must fail there and nowhere else.
SCAN_BROKEN_CHAIN ?= 2

scan-shift-fault:
	$(call scan_prepare,$(SCAN_DIR)/broken,partition,$(SCAN_MODELS),--break-chain $(SCAN_BROKEN_CHAIN))
	@if $(call gate_simulation,$(SCAN_DIR)/broken/files.f,scan_shift_tb,$(SCAN_DIR)/broken/simulation.log); then \
	    echo "FAIL  the run passed on a broken chain"; exit 1; \
	fi
	python3 scripts/scan_shift.py check --out $(SCAN_DIR)/broken --log $(SCAN_DIR)/broken/simulation.log \
	    --expect-broken $(SCAN_BROKEN_CHAIN)

# ------------------------------------------------------------------------------
# clock_outputs.mk
# Forwarded clocks on RTL and routed netlists
# ------------------------------------------------------------------------------

include tools/simulation.mk
include tools/own_checks.mk

.PHONY: clock-outputs clock-outputs-rtl clock-outputs-routed clock-outputs-fault

CLOCK_OUTPUTS_DIR   = $(BUILD)/clock_outputs
CLOCK_OUTPUTS_BENCH = tests/clock_outputs/forwarded_clocks_tb.sv
CLOCK_OUTPUTS_TOP   = forwarded_clocks_tb

CLOCK_OUTPUTS_TOP_NETLIST       ?= $(BUILD)/furling_acq/final.v
CLOCK_OUTPUTS_PARTITION_NETLIST ?= $(BUILD)/acq_subcarrier/final.v

# Both runs take seconds, so a run past these many has hung.
CLOCK_OUTPUTS_RTL_SECONDS    = 120
CLOCK_OUTPUTS_ROUTED_SECONDS = 600

clock-outputs: clock-outputs-rtl clock-outputs-routed

# $(call clock_outputs_check,NAME,LOG,STATUS): passes only on exit status 0
# and the closing line, so a bench that stops early fails
define clock_outputs_check
grep -h "^phase \|^CLOCK OUTPUTS" $(2); \
if [ $(3) -ne 0 ] || ! grep -q "^CLOCK OUTPUTS PASS$$" $(2) || grep -q "^phase .*: FAIL$$" $(2); then \
    echo "FAIL  $(1) (exit status $(3)), see $(2)"; exit 1; \
fi; \
echo "PASS  $(1)"
endef

# ==============================================================================
# RTL in four states
# ==============================================================================

# $(call clock_outputs_list,RTL_DIR,LIST): the RTL in RTL_DIR with the PLL's
# behavioural model for its port stub, and the kit cells of the clock mux
# and clock gate wrappers. The shell lists the files, because RTL_DIR can be
# made by the same recipe, and may be a shell variable.
clock_outputs_list = { ls $(1)/common/*.sv $(1)/partition/*.sv $(1)/spine/*.sv $(1)/top/*.sv \
        | grep -v '/deskew_pll\.sv$$'; \
    printf '%s\n' tb/models/deskew_pll_model.sv tb/models/fakeregfile_64x64.sv \
        tb/models/fakeram_256x64.sv $(CLOCK_OUTPUTS_BENCH); \
    printf -- '-v %s\n' $(XCHECK_CELL_MODELS); } > $(2)

clock-outputs-rtl:
	@mkdir -p $(CLOCK_OUTPUTS_DIR)/rtl
	@$(call clock_outputs_list,rtl,$(CLOCK_OUTPUTS_DIR)/rtl/files.f)
	@log=$(CLOCK_OUTPUTS_DIR)/rtl/simulation.log; start=$$SECONDS; status=0; \
	timeout $(CLOCK_OUTPUTS_RTL_SECONDS) \
	    $(call four_state_simulation,$(CLOCK_OUTPUTS_DIR)/rtl/files.f,$(CLOCK_OUTPUTS_TOP),1,,$$log) \
	    || status=$$?; \
	echo "RTL run $$((SECONDS - start)) s"; \
	$(call clock_outputs_check,clock outputs on the RTL,$$log,$$status)

# ==============================================================================
# Routed netlists
# ==============================================================================

# The kit has cell models for RVT only, and the thresholds share their
# logic. Fill and tap cells have no ports and are left out.
# $(call clock_outputs_copy,NETLIST,COPY)
define clock_outputs_copy
	@test -s $(1) || { echo "FAIL  no netlist $(1)"; exit 1; }
	sed -E -e '/^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$$/d' \
	    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

clock-outputs-routed:
	@mkdir -p $(CLOCK_OUTPUTS_DIR)/routed
	@echo "top netlist $(CLOCK_OUTPUTS_TOP_NETLIST), partition netlist $(CLOCK_OUTPUTS_PARTITION_NETLIST)"
	$(call clock_outputs_copy,$(CLOCK_OUTPUTS_PARTITION_NETLIST),$(CLOCK_OUTPUTS_DIR)/routed/acq_subcarrier.v)
	$(call clock_outputs_copy,$(CLOCK_OUTPUTS_TOP_NETLIST),$(CLOCK_OUTPUTS_DIR)/routed/furling_acq.v)
	@printf -- '-v %s\n' $(SCAN_CELL_MODELS) > $(CLOCK_OUTPUTS_DIR)/routed/files.f
	@printf '%s\n' $(SCAN_TOP_MODELS) $(CLOCK_OUTPUTS_DIR)/routed/acq_subcarrier.v \
	    $(CLOCK_OUTPUTS_DIR)/routed/furling_acq.v $(CLOCK_OUTPUTS_BENCH) >> $(CLOCK_OUTPUTS_DIR)/routed/files.f
	@log=$(CLOCK_OUTPUTS_DIR)/routed/simulation.log; start=$$SECONDS; status=0; \
	timeout $(CLOCK_OUTPUTS_ROUTED_SECONDS) \
	    $(call gate_simulation,$(CLOCK_OUTPUTS_DIR)/routed/files.f,$(CLOCK_OUTPUTS_TOP),$$log) || status=$$?; \
	echo "routed run $$((SECONDS - start)) s"; \
	$(call clock_outputs_check,clock outputs on the routed netlists,$$log,$$status)

# ==============================================================================
# Runs that must fail
# ==============================================================================

# Each patch gives the forwarded clocks' gates a connection that the register
# gates have, and the RTL run on that copy must fail with its first error in
# the phase given after the colon. The target fails when a patch does not
# apply, a run passes or a run ends without its closing line.
CLOCK_OUTPUTS_FAULTS = test_enable:shift reset_force:func

clock-outputs-fault:
	@failed=0; \
	for fault in $(CLOCK_OUTPUTS_FAULTS); do \
	    name=$${fault%%:*}; \
	    phase=$${fault#*:}; \
	    patch=tests/cases/clock_outputs_$$name.patch; \
	    tree=$(CLOCK_OUTPUTS_DIR)/faults/$$name; \
	    log=$$tree.log; \
	    rm -rf $$tree && mkdir -p $$tree && cp -r rtl $$tree/; \
	    if ! patch -p1 --quiet --no-backup-if-mismatch -d $$tree < $$patch; then \
	        echo "FAIL  $$name: the patch does not apply"; failed=1; continue; \
	    fi; \
	    $(call clock_outputs_list,$$tree/rtl,$$tree.f); \
	    status=0; \
	    timeout $(CLOCK_OUTPUTS_RTL_SECONDS) \
	        $(call four_state_simulation,$$tree.f,$(CLOCK_OUTPUTS_TOP),1,,$$log) || status=$$?; \
	    first=$$(grep -m 1 -o -E "(func|bypass|shift|shift exit) at [0-9.]+ ns: .*" $$log); \
	    if grep -q "^CLOCK OUTPUTS PASS" $$log; then \
	        echo "FAIL  $$name: the run passed, see $$log"; failed=1; \
	    elif ! grep -q "^CLOCK OUTPUTS FAIL" $$log || [ $$status -eq 0 ]; then \
	        echo "FAIL  $$name: the run did not finish (exit status $$status), see $$log"; failed=1; \
	    elif [[ "$$first" != "$$phase at "* ]]; then \
	        echo "FAIL  $$name: first error outside $$phase: $$first"; failed=1; \
	    else \
	        echo "PASS  $$name fails in $$phase, first: $$first"; \
	    fi; \
	done; \
	exit $$failed

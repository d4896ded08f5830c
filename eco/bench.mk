# ------------------------------------------------------------------------------
# bench.mk
# ECO testbench in four states and its fault runs
# ------------------------------------------------------------------------------

.PHONY: eco-bench-four-state eco-bench-faults

ECO_BENCH_DIR   = $(ECO_BUILD)/bench
ECO_BENCH_CASES = $(ECO_SRC)/tests/cases
ECO_BENCH_TESTS = $(shell python3 -c 'import json, sys; \
    print(" ".join(run.split()[0].split("=")[1] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    $(ECO_DIR)/design.json)

# $(call eco_bench_list,RTL_DIR,LIST): the top testbench of the patched tree
# on the RTL in RTL_DIR, with the PLL's behavioural model for its port stub.
# The shell lists the files, because RTL_DIR can be made by the same recipe.
define eco_bench_list
	@mkdir -p $(dir $(2))
	@ls $(1)/common/*.sv $(1)/partition/*.sv $(1)/spine/*.sv $(1)/top/*.sv | grep -v '/deskew_pll\.sv$$' > $(2)
	@printf '%s\n' $(ECO_SRC)/tb/models/deskew_pll_model.sv $(ECO_SRC)/tb/models/fakeregfile_64x64.sv \
	    $(ECO_SRC)/tb/models/fakeram_256x64.sv $(ECO_SRC)/tb/furling_acq_tb.sv >> $(2)
	@printf '+incdir+%s\n' $(ECO_SRC) >> $(2)
	@printf -- '-v %s\n' $(XCHECK_CELL_MODELS) >> $(2)
endef

# ==============================================================================
# Every run in four states
# ==============================================================================

# Each run of the patched bench on the patched RTL, from unknown registers. A
# run passes only on its closing line.
eco-bench-four-state: $(ECO_SRC)/tree.done
	$(call eco_bench_list,$(ECO_SRC)/rtl,$(ECO_BENCH_DIR)/four_state/files.f)
	@failed=0; \
	for name in $(ECO_BENCH_TESTS); do \
	    log=$(ECO_BENCH_DIR)/four_state/$$name.log; \
	    $(call four_state_simulation,$(ECO_BENCH_DIR)/four_state/files.f,furling_acq_tb,1,+test=$$name +cases=$(ECO_BENCH_CASES),$$log); \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL\|^ERROR" $$log; then \
	        echo "PASS  $$name"; \
	    else \
	        echo "FAIL  $$name, see $$log"; grep -m 3 "^ERROR" $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ==============================================================================
# Runs that must fail
# ==============================================================================

# The registers case on release 1.2's RTL, which has no held flag, and on
# the patched RTL with the collision rule reversed, so that a read in the
# cycle of a setting result returns the flag already set. Each run must end
# in BENCH FAIL with its first error at the check given, so the target fails
# when a run passes or stops elsewhere.
ECO_FAULT_CASE     = registers
ECO_REVERSED_PATCH = tests/cases/held_read_new.patch
ECO_REVERSED_DIR   = $(ECO_BENCH_DIR)/reversed
ECO_FAULT_RELEASE  = read of 02 gives 00000100, expected 00000900
ECO_FAULT_REVERSED = read of 02 in the cycle of result at [0-9]* gives 00000b00, expected 00000300

# $(call eco_fault_run,NAME,LIST,FIRST_ERROR)
define eco_fault_run
	@log=$(ECO_BENCH_DIR)/faults/$(1).log; \
	$(call four_state_simulation,$(2),furling_acq_tb,1,+test=$(ECO_FAULT_CASE) +cases=$(ECO_BENCH_CASES),$$log); \
	first=$$(grep -m 1 "^ERROR" $$log); \
	if grep -q "^BENCH PASS" $$log; then \
	    echo "FAIL  $(1): the bench passed, see $$log"; exit 1; \
	fi; \
	if ! grep -q "^BENCH FAIL" $$log; then \
	    echo "FAIL  $(1): the bench did not finish, see $$log"; exit 1; \
	fi; \
	if ! grep -q "^ERROR cycle [0-9]*: $(3)$$" <<< "$$first"; then \
	    echo "FAIL  $(1): first error elsewhere: $$first"; exit 1; \
	fi; \
	echo "PASS  $(1) fails first at $$first"
endef

eco-bench-faults: $(ECO_SRC)/tree.done $(ECO_REVERSED_PATCH)
	$(call eco_bench_list,rtl,$(ECO_BENCH_DIR)/faults/release.f)
	@rm -rf $(ECO_REVERSED_DIR) && mkdir -p $(ECO_REVERSED_DIR)
	@cp -r $(ECO_SRC)/rtl $(ECO_REVERSED_DIR)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_REVERSED_DIR) < $(ECO_REVERSED_PATCH)
	$(call eco_bench_list,$(ECO_REVERSED_DIR)/rtl,$(ECO_BENCH_DIR)/faults/reversed.f)
	$(call eco_fault_run,release,$(ECO_BENCH_DIR)/faults/release.f,$(ECO_FAULT_RELEASE))
	$(call eco_fault_run,reversed,$(ECO_BENCH_DIR)/faults/reversed.f,$(ECO_FAULT_REVERSED))

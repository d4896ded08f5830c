# ------------------------------------------------------------------------------
# bench_faults.mk
# The top testbench in four states, its runs on the held flag's faults, and the
# read data bench with its run on the unmended spine
# ------------------------------------------------------------------------------

.PHONY: bench-four-state bench-held-faults

BENCH_DIR   = $(BUILD)/bench
BENCH_TESTS = $(shell python3 -c 'import json, sys; \
    print(" ".join(run.split()[0].split("=")[1] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    design.json)

# $(call bench_list,RTL_DIR,LIST): the top testbench on the RTL in RTL_DIR,
# with the PLL's behavioural model for its port stub. The shell lists the
# files, because RTL_DIR can be made by the same recipe.
define bench_list
	@mkdir -p $(dir $(2))
	@ls $(1)/common/*.sv $(1)/partition/*.sv $(1)/spine/*.sv $(1)/top/*.sv | grep -v '/deskew_pll\.sv$$' > $(2)
	@printf '%s\n' tb/models/deskew_pll_model.sv tb/models/fakeregfile_64x64.sv \
	    tb/models/fakeram_256x64.sv tb/furling_acq_tb.sv >> $(2)
	@printf '+incdir+%s\n' . >> $(2)
	@printf -- '-v %s\n' $(XCHECK_CELL_MODELS) >> $(2)
endef

# ==============================================================================
# Every run in four states
# ==============================================================================

# Each run of the main bench from unknown registers. A run passes only on its
# closing line.
bench-four-state:
	$(call bench_list,rtl,$(BENCH_DIR)/four_state/files.f)
	@failed=0; \
	for name in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/four_state/$$name.log; \
	    $(call four_state_simulation,$(BENCH_DIR)/four_state/files.f,furling_acq_tb,1,+test=$$name +cases=tests/cases,$$log); \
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

# The registers case on the spine without the held flag and on the spine with
# the flag's collision rule reversed, so that a read in the cycle of a
# setting result returns the flag already set. Each run must end in BENCH
# FAIL with its first error at the check given, so the target fails when a
# run passes or stops elsewhere.
HELD_FAULT_CASE     = registers
HELD_FAULT_PATCHES  = tests/cases/held_flag_removed.patch tests/cases/held_read_new.patch
HELD_FAULT_REMOVED  = read of 02 gives 00000100, expected 00000900
HELD_FAULT_REVERSED = read of 02 in the cycle of result at [0-9]* gives 00000b00, expected 00000300

# $(call held_fault_tree,NAME,PATCH): a copy of rtl/ with PATCH applied
define held_fault_tree
	@rm -rf $(BENCH_DIR)/faults/$(1) && mkdir -p $(BENCH_DIR)/faults/$(1)
	@cp -r rtl $(BENCH_DIR)/faults/$(1)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(BENCH_DIR)/faults/$(1) < $(2)
	$(call bench_list,$(BENCH_DIR)/faults/$(1)/rtl,$(BENCH_DIR)/faults/$(1).f)
endef

# $(call held_fault_run,NAME,FIRST_ERROR)
define held_fault_run
	@log=$(BENCH_DIR)/faults/$(1).log; \
	$(call four_state_simulation,$(BENCH_DIR)/faults/$(1).f,furling_acq_tb,1,+test=$(HELD_FAULT_CASE) +cases=tests/cases,$$log); \
	first=$$(grep -m 1 "^ERROR" $$log); \
	if grep -q "^BENCH PASS" $$log; then \
	    echo "FAIL  $(1): the bench passed, see $$log"; exit 1; \
	fi; \
	if ! grep -q "^BENCH FAIL" $$log; then \
	    echo "FAIL  $(1): the bench did not finish, see $$log"; exit 1; \
	fi; \
	if ! grep -q "^ERROR cycle [0-9]*: $(2)$$" <<< "$$first"; then \
	    echo "FAIL  $(1): first error elsewhere: $$first"; exit 1; \
	fi; \
	echo "PASS  $(1) fails first at $$first"
endef

bench-held-faults: $(HELD_FAULT_PATCHES)
	$(call held_fault_tree,removed,tests/cases/held_flag_removed.patch)
	$(call held_fault_tree,reversed,tests/cases/held_read_new.patch)
	$(call held_fault_run,removed,$(HELD_FAULT_REMOVED))
	$(call held_fault_run,reversed,$(HELD_FAULT_REVERSED))

# ==============================================================================
# Read data against core resets, in four states, and the run that must fail
# ==============================================================================

# The read data bench on the RTL, and on the spine whose read word takes the
# core reset and whose every acknowledge loads it. That run must end in BENCH
# FAIL with its first error at a read of ID whose acknowledge met a core
# reset, so the target fails when it passes or stops elsewhere.
READ_RESET_BENCH = furling_acq_read_reset_tb
READ_RESET_PATCH = tests/cases/read_word_core_reset.patch
READ_RESET_FIRST = read of ID, core reset at access + [0-9]*, phase [0-3]: reg_ack rose with reg_rdata 00000000, expected 46410001

# $(call read_reset_list,RTL_DIR,LIST)
define read_reset_list
	$(call bench_list,$(1),$(2))
	@sed -i 's|^tb/furling_acq_tb\.sv$$|tb/$(READ_RESET_BENCH).sv|' $(2)
endef

.PHONY: bench-read-reset bench-read-reset-fault

bench-read-reset:
	$(call read_reset_list,rtl,$(BENCH_DIR)/read_reset/files.f)
	@log=$(BENCH_DIR)/read_reset/run.log; \
	$(call four_state_simulation,$(BENCH_DIR)/read_reset/files.f,$(READ_RESET_BENCH),1,+test=read_reset,$$log); \
	if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL\|^ERROR" $$log; then \
	    echo "PASS  $$(grep '^read data:' $$log)"; \
	else \
	    echo "FAIL  read data bench, see $$log"; grep -m 3 "^ERROR" $$log; exit 1; \
	fi

bench-read-reset-fault: $(READ_RESET_PATCH)
	@rm -rf $(BENCH_DIR)/faults/read_reset && mkdir -p $(BENCH_DIR)/faults/read_reset
	@cp -r rtl $(BENCH_DIR)/faults/read_reset/
	patch -p1 --quiet --no-backup-if-mismatch -d $(BENCH_DIR)/faults/read_reset < $(READ_RESET_PATCH)
	$(call read_reset_list,$(BENCH_DIR)/faults/read_reset/rtl,$(BENCH_DIR)/faults/read_reset.f)
	@log=$(BENCH_DIR)/faults/read_reset.log; \
	$(call four_state_simulation,$(BENCH_DIR)/faults/read_reset.f,$(READ_RESET_BENCH),1,+test=read_reset,$$log); \
	first=$$(grep -m 1 "^ERROR" $$log); \
	if grep -q "^BENCH PASS" $$log; then \
	    echo "FAIL  read_reset: the bench passed on the unmended spine, see $$log"; exit 1; \
	fi; \
	if ! grep -q "^BENCH FAIL" $$log; then \
	    echo "FAIL  read_reset: the bench did not finish, see $$log"; exit 1; \
	fi; \
	if ! grep -q "^ERROR: [^ ]*: $(READ_RESET_FIRST)$$" <<< "$$first"; then \
	    echo "FAIL  read_reset: first error elsewhere: $$first"; exit 1; \
	fi; \
	echo "PASS  read_reset fails first at $$first"

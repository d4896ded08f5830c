# ------------------------------------------------------------------------------
# lockstep.mk
# Release 1.4's RTL against the working tree, port by port
# ------------------------------------------------------------------------------

include tools/simulation.mk

.PHONY: lockstep lockstep-faults lockstep-reference

LOCKSTEP_RELEASE = 5e4ea77
LOCKSTEP_PREFIX  = r14_
LOCKSTEP_DIR     = $(BUILD)/lockstep
LOCKSTEP_BENCH   = tests/lockstep/furling_acq_lockstep_tb.sv
LOCKSTEP_TOP     = furling_acq_lockstep_tb
LOCKSTEP_SEED   ?= 1
LOCKSTEP_ARGS   ?=
LOCKSTEP_PATCHES = $(sort $(wildcard tests/cases/lockstep_*.patch))

# A run takes about 10 s on one core, so a run past this many seconds has
# hung.
LOCKSTEP_SECONDS = 300

# The PLL's behavioural model stands in for its port stub on both sides.
LOCKSTEP_STUB  = rtl/top/deskew_pll.sv
LOCKSTEP_FILES = $(filter-out $(LOCKSTEP_STUB),$(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

# $(call lockstep_list,RTL_DIR,LIST): release 1.4's renamed copy, the RTL
# files of design.json taken from RTL_DIR, the shared models and the bench.
# RTL_DIR may be a shell variable.
lockstep_list = { cat $(LOCKSTEP_DIR)/r14/files.f; \
    printf '%s\n' $(patsubst rtl/%,$(1)/%,$(LOCKSTEP_FILES)); \
    printf '%s\n' tb/models/deskew_pll_model.sv tb/models/fakeregfile_64x64.sv \
        tb/models/fakeram_256x64.sv $(LOCKSTEP_BENCH); \
    printf '+incdir+%s\n' .; \
    printf -- '-v %s\n' $(XCHECK_CELL_MODELS); } > $(2)

# $(call lockstep_run,LIST,LOG): the exit status of the simulator
lockstep_run = timeout $(LOCKSTEP_SECONDS) \
    $(call four_state_simulation,$(1),$(LOCKSTEP_TOP),$(LOCKSTEP_SEED),+seed=$(LOCKSTEP_SEED) +cases=tests/cases $(LOCKSTEP_ARGS),$(2))

# ==============================================================================
# Release 1.4
# ==============================================================================

# Taken from git at every run, never copied into the tree, with the register
# port's read data mend applied, which changes reg_rdata after core resets and
# writes: the mend is the reverse of its fault input.
LOCKSTEP_REFERENCE_MENDS = tests/cases/read_word_core_reset.patch

lockstep-reference: $(LOCKSTEP_REFERENCE_MENDS)
	@rm -rf $(LOCKSTEP_DIR)/r14
	python3 scripts/lockstep_reference.py --commit $(LOCKSTEP_RELEASE) --prefix $(LOCKSTEP_PREFIX) \
	    --keep $(LOCKSTEP_STUB) $(addprefix --reverse-patch ,$(LOCKSTEP_REFERENCE_MENDS)) --out $(LOCKSTEP_DIR)/r14

# ==============================================================================
# Lockstep run
# ==============================================================================

# Passes only on the closing line and exit status 0
lockstep: lockstep-reference
	@$(call lockstep_list,rtl,$(LOCKSTEP_DIR)/files.f)
	@log=$(LOCKSTEP_DIR)/lockstep.log; start=$$SECONDS; status=0; \
	$(call lockstep_run,$(LOCKSTEP_DIR)/files.f,$$log) || status=$$?; \
	grep -h "^lockstep stimulus\|^LOCKSTEP" $$log | head -40; \
	echo "run time $$((SECONDS - start)) s, exit status $$status, log $$log"; \
	if [ $$status -ne 0 ] || ! grep -q "^LOCKSTEP PASS cycles=[0-9]* compared=[0-9]*$$" $$log; then \
	    echo "FAIL  lockstep"; exit 1; \
	fi

# ==============================================================================
# Runs that must fail
# ==============================================================================

# Each patch is applied to its own copy of rtl/, and the lockstep run on that
# copy must end in LOCKSTEP FAIL with a nonzero exit status. The target fails
# when a patch does not apply, a run passes or a run ends without its closing
# line.
lockstep-faults: lockstep-reference
	@[ -n "$(LOCKSTEP_PATCHES)" ] || { echo "FAIL  no fault inputs tests/cases/lockstep_*.patch"; exit 1; }
	@failed=0; \
	for patch in $(LOCKSTEP_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    tree=$(LOCKSTEP_DIR)/faults/$$name; \
	    log=$(LOCKSTEP_DIR)/faults/$$name.log; \
	    rm -rf $$tree && mkdir -p $$tree && cp -r rtl $$tree/; \
	    if ! patch -p1 --quiet --no-backup-if-mismatch -d $$tree < $$patch; then \
	        echo "FAIL  $$name: the patch does not apply"; failed=1; continue; \
	    fi; \
	    $(call lockstep_list,$$tree/rtl,$$tree.f); \
	    start=$$SECONDS; status=0; \
	    $(call lockstep_run,$$tree.f,$$log) || status=$$?; \
	    seconds=$$((SECONDS - start)); \
	    if grep -q "^LOCKSTEP PASS" $$log; then \
	        echo "FAIL  $$name: the lockstep passed ($$seconds s), see $$log"; failed=1; \
	    elif ! grep -q "^LOCKSTEP FAIL" $$log || [ $$status -eq 0 ]; then \
	        echo "FAIL  $$name: the lockstep did not finish (exit status $$status, $$seconds s), see $$log"; failed=1; \
	    else \
	        echo "PASS  $$name fails ($$seconds s), first at: $$(grep -m 1 "^LOCKSTEP MISMATCH\|^LOCKSTEP UNKNOWN\|^LOCKSTEP ERROR" $$log)"; \
	    fi; \
	done; \
	exit $$failed

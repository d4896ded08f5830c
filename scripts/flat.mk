# ------------------------------------------------------------------------------
# flat.mk
# Scan shift runs and flat timing across both levels
# ------------------------------------------------------------------------------

include tools/own_checks.mk

.PHONY: scan-shift scan-shift-top scan-shift-fault flat-timing flat-timing-fault flat-timing-bypass-fault \
        flat-timing-period-fault flat-timing-reference-fault

# ==============================================================================
# Scan shift
# ==============================================================================

SCAN_DIR ?= $(BUILD)/scan

# The top level's latest netlist, routed once it is
SCAN_PARTITION_NETLIST ?= $(BUILD)/acq_subcarrier/final.v
SCAN_TOP_NETLIST       ?= $(firstword $(wildcard $(BUILD)/furling_acq/final.v $(BUILD)/furling_acq/cts.v) \
                                      $(BUILD)/furling_acq/place.v)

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

# ==============================================================================
# Flat timing
# ==============================================================================

FLAT_GRADE   ?= $(GRADE)
FLAT_DIR     ?= $(BUILD)/flat$(if $(filter-out fast,$(FLAT_GRADE)),_$(FLAT_GRADE))
FLAT_MODES   ?= func bypass
FLAT_CORNERS ?= SS FF

# The fast grade's sign-off runs. Both grades' runs extract the same layouts
# alike, so either one's parasitics serve both.
FLAT_PARTITION_SIGNOFF ?= $(BUILD)/signoff/acq_subcarrier_1125
FLAT_TOP_SIGNOFF       ?= $(BUILD)/signoff/furling_acq_1125

# Every clock of the core family must take the grade's period.
# $(call grade_period,GRADE): the period that the grade's clock_period.sdc sets
grade_period = $(shell sed -n 's/^ *set  *core_period  *\([0-9.]*\).*/\1/p' constraints/$(1)/clock_period.sdc 2> /dev/null)
FLAT_EXPECTED_PERIOD = $(call grade_period,$(FLAT_GRADE))

# The routed partition as its sign-off extracted it, else as the router's
# own extraction left it
ifneq ($(wildcard $(FLAT_PARTITION_SIGNOFF)/parasitics/SS.spef),)
FLAT_PARTITION_NETLIST = $(FLAT_PARTITION_SIGNOFF)/layout/final.v
flat_partition_spef    = $(FLAT_PARTITION_SIGNOFF)/parasitics/$(1).spef
else
FLAT_PARTITION_NETLIST = $(BUILD)/acq_subcarrier/final.v
flat_partition_spef    = $(BUILD)/acq_subcarrier/final.spef
endif

# The routed top as its sign-off extracted it, else as the router's own
# extraction left it, else its latest placed database with wires estimated
# from the placement
FLAT_TOP_ROUTED ?= $(BUILD)/furling_acq
FLAT_TOP_PLACED ?= $(firstword $(wildcard $(BUILD)/furling_acq/cts.odb) $(BUILD)/furling_acq/place.odb)

ifneq ($(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef),)
FLAT_TOP_STAGE    = routed
FLAT_TOP_NETLIST  = $(FLAT_TOP_SIGNOFF)/layout/final.v
flat_top_spef     = $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef
FLAT_TOP_ESTIMATE =
else ifneq ($(wildcard $(FLAT_TOP_ROUTED)/final.spef),)
FLAT_TOP_STAGE    = routed
FLAT_TOP_NETLIST  = $(FLAT_TOP_ROUTED)/final.v
flat_top_spef     = $(FLAT_TOP_ROUTED)/final.spef
FLAT_TOP_ESTIMATE =
else
FLAT_TOP_STAGE    = $(basename $(notdir $(FLAT_TOP_PLACED)))
FLAT_TOP_NETLIST  = $(FLAT_TOP_PLACED:.odb=.v)
flat_top_spef     = $(FLAT_DIR)/furling_acq_$(FLAT_TOP_STAGE).spef
FLAT_TOP_ESTIMATE = $(call flat_top_spef)
endif

# Kit cells of one corner, then the SRAMs and the PLL
flat_libs = $(call corner_libs,$(1),$(LAYOUT_VT)) $(ADDITIONAL_LIBS) views/deskew_pll_$(if $(filter SS,$(1)),ss,ff).lib

# func is timed with the tap's port delays added to the sign-off ones
flat_sdc = constraints/$(FLAT_GRADE)/furling_acq_$(1)$(if $(filter func,$(1)),_tap).sdc

# $(call flat_env,MODE,CORNER)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT_DIR=$(FLAT_DIR) \
           FLAT_SDC=$(call flat_sdc,$(1)) FLAT_LIBS='$(call flat_libs,$(2))' \
           FLAT_EXPECTED_PERIOD=$(FLAT_EXPECTED_PERIOD) \
           FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
           FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
           FLAT_PARTITION_SPEF=$(call flat_partition_spef,$(2))

$(FLAT_DIR)/furling_acq_%.spef: $(BUILD)/furling_acq/%.odb
	@mkdir -p $(@D)
	$(call flat_env,func,SS) FLAT_ESTIMATE_FROM=$< FLAT_TOP_SPEF=$@ \
	    $(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/estimate_$*.log)

# The same at the standard grade's period, on the same layouts
.PHONY: flat-timing-standard
flat-timing-standard:
	$(MAKE) flat-timing FLAT_GRADE=standard

# Every mode and corner runs, and the target fails if any of them did.
flat-timing: $(FLAT_TOP_ESTIMATE)
	@mkdir -p $(FLAT_DIR)
	@failed=; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    echo "flat timing $(mode) $(corner)"; \
	    rm -f $(FLAT_DIR)/$(mode)_$(corner).txt; \
	    ( $(call flat_env,$(mode),$(corner)) \
	      $(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner).log) ) \
	      || failed="$$failed $(mode)_$(corner)"; \
	    cat $(FLAT_DIR)/$(mode)_$(corner).txt 2>/dev/null; echo;)) \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# The functional run at the slow corner must fail on a period 25% short.
FLAT_SHORT_PERIOD ?= 666.667

flat-timing-fault: $(FLAT_TOP_ESTIMATE)
	@mkdir -p $(FLAT_DIR)/fault
	@rm -f $(FLAT_DIR)/fault/func_SS.txt
	@if ( $(call flat_env,func,SS) FLAT_OUT_DIR=$(FLAT_DIR)/fault FLAT_PERIOD=$(FLAT_SHORT_PERIOD) \
	      $(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/fault/func_SS.log) ) > /dev/null; then \
	    echo "FAIL  flat timing passed on a period of $(FLAT_SHORT_PERIOD) ps"; exit 1; \
	fi
	@grep -q "^FAIL  setup slack" $(FLAT_DIR)/fault/func_SS.txt \
	  || { echo "FAIL  flat timing stopped without timing the short period, see $(FLAT_DIR)/fault/func_SS.log"; exit 1; }
	@echo "PASS  flat timing fails on a period of $(FLAT_SHORT_PERIOD) ps"

# The bypass run at the slow corner must fail on a north budget that leaves
# less than nothing of the period inside the chip.
FLAT_LARGE_NORTH_BUDGET ?= 900

flat-timing-bypass-fault: $(FLAT_TOP_ESTIMATE)
	@mkdir -p $(FLAT_DIR)/fault
	@rm -f $(FLAT_DIR)/fault/bypass_SS.txt
	@if ( $(call flat_env,bypass,SS) FLAT_OUT_DIR=$(FLAT_DIR)/fault FLAT_NORTH_BUDGET=$(FLAT_LARGE_NORTH_BUDGET) \
	      $(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/fault/bypass_SS.log) ) > /dev/null; then \
	    echo "FAIL  flat timing passed on a north budget of $(FLAT_LARGE_NORTH_BUDGET) ps"; exit 1; \
	fi
	@grep -q "^FAIL  north sc[0-7] ports miss their budget against north_sc[0-7]_clk_out" $(FLAT_DIR)/fault/bypass_SS.txt \
	  || { echo "FAIL  flat timing stopped without timing the large north budget, see $(FLAT_DIR)/fault/bypass_SS.log"; exit 1; }
	@echo "PASS  flat timing fails on a north budget of $(FLAT_LARGE_NORTH_BUDGET) ps in bypass"

# Two runs must fail on the clock periods alone: func with one lane's north
# clock at half the frequency, and bypass held to the other grade's period.
FLAT_OTHER_GRADE = $(if $(filter fast,$(FLAT_GRADE)),standard,fast)

flat-timing-period-fault: $(FLAT_TOP_ESTIMATE)
	@rm -rf $(FLAT_DIR)/fault/period && mkdir -p $(FLAT_DIR)/fault/period
	@{ echo "source $(call flat_sdc,func)"; \
	   echo "create_generated_clock -name north_sc3_clk_out -source [get_pins u_pll/clk_out] \\"; \
	   echo "    -master_clock core_clk -divide_by 2 [get_ports north_sc3_clk_out]"; \
	 } > $(FLAT_DIR)/fault/period/north_sc3_slow.sdc
	$(call flat_expect_fail,north_sc3_clk_out at twice the period,func,period,\
	    FLAT_SDC=$(FLAT_DIR)/fault/period/north_sc3_slow.sdc,clock north_sc3_clk_out has a period of)
	$(call flat_expect_fail,the $(FLAT_GRADE) grade's clocks held to the $(FLAT_OTHER_GRADE) grade,bypass,period,\
	    FLAT_EXPECTED_PERIOD=$(call grade_period,$(FLAT_OTHER_GRADE)),clock core_clk has a period of)

# Two func runs must fail on a port reference missing: one without the tap's
# delays, and one whose mean-arrival reference is the ideal clock, as a
# session without the built tree would give.
flat-timing-reference-fault: $(FLAT_TOP_ESTIMATE)
	@rm -rf $(FLAT_DIR)/fault/reference && mkdir -p $(FLAT_DIR)/fault/reference/constraints/$(FLAT_GRADE)
	$(call flat_expect_fail,no delays from the tap,func,reference,\
	    FLAT_SDC=constraints/$(FLAT_GRADE)/furling_acq_func.sdc,give no port delays from the feedback tap)
	@for sdc in constraints/*.sdc constraints/$(FLAT_GRADE)/*.sdc; do \
	    sed -e 's|source constraints/|source $(FLAT_DIR)/fault/reference/constraints/|' \
	        -e 's|^set core_outside .*|set core_outside {-clock core_clk}|' $$sdc \
	        > $(FLAT_DIR)/fault/reference/$$sdc; \
	done
	$(call flat_expect_fail,ideal mean-arrival reference,func,reference,\
	    FLAT_SDC=$(FLAT_DIR)/fault/reference/$(call flat_sdc,func),give no port delays from the mean register arrival)

# $(call flat_expect_fail,LABEL,MODE,FOLDER,SETTINGS,EXPECTED LINE): a run at
# the slow corner that must fail, and for the reason expected
define flat_expect_fail
	@if ( $(call flat_env,$(2),SS) FLAT_OUT_DIR=$(FLAT_DIR)/fault/$(3) $(4) \
	      $(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/fault/$(3)/$(2)_SS.log) ) > /dev/null; then \
	    echo "FAIL  flat timing passed with $(1)"; exit 1; \
	fi
	@grep -q "^FAIL  .*$(5)" $(FLAT_DIR)/fault/$(3)/$(2)_SS.txt \
	  || { echo "FAIL  flat timing stopped before its check, see $(FLAT_DIR)/fault/$(3)/$(2)_SS.log"; exit 1; }
	@echo "PASS  flat timing with $(1) fails: $$(grep -m1 "^FAIL  .*$(5)" $(FLAT_DIR)/fault/$(3)/$(2)_SS.txt | cut -c7-)"
endef

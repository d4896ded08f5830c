# ------------------------------------------------------------------------------
# checks.mk
# Own checks of floorplan, scan, unknowns and SLVT share
# ------------------------------------------------------------------------------

include tools/simulation.mk

.PHONY: checks check-floorplan check-floorplan-routed check-floorplan-partition check-floorplan-top xcheck check-vt test-checks

CHECKS_DIR ?= $(BUILD)/checks

CHECK_PARTITION_DEF     ?= $(BUILD)/acq_subcarrier/place.def
CHECK_PARTITION_NETLIST ?= $(BUILD)/acq_subcarrier/place.v
CHECK_TOP_DEF           ?= $(BUILD)/furling_acq/place.def
CHECK_TOP_NETLIST       ?= $(BUILD)/furling_acq/place.v

# Spares that a metal-only ECO of the top has taken, one name a line. Left
# empty, every spare must still be tied.
CHECK_TOP_USED_SPARES   ?=

# The die goals come from the locked limits of each sign-off configuration
# of the level.
CHECK_PARTITION_LIMITS  ?= $(foreach config,$(PARTITION_SIGNOFF_CONFIGS),signoff/$(config).limits.toml)
CHECK_TOP_LIMITS        ?= $(foreach config,$(TOP_SIGNOFF_CONFIGS),signoff/$(config).limits.toml)

checks: check-floorplan xcheck check-vt test-checks

# ==============================================================================
# Floorplan and scan
# ==============================================================================

CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# The top's layers fall back to the shared settings, which the check then
# holds to the top's own range.
CHECK_TOP_MIN_LAYER = $(or $(TOP_MIN_ROUTING_LAYER),$(MIN_ROUTING_LAYER))
CHECK_TOP_MAX_LAYER = $(or $(TOP_MAX_ROUTING_LAYER),$(MAX_ROUTING_LAYER))

check-floorplan: check-floorplan-partition $(if $(wildcard $(CHECK_TOP_DEF)),check-floorplan-top)
	$(if $(wildcard $(CHECK_TOP_DEF)),,@echo "INFO  top not placed yet ($(CHECK_TOP_DEF)), top items not checked")

# The same items on the routed layouts, where the spares have been through
# the clock tree, repair and legalization
.PHONY: check-floorplan-routed
check-floorplan-routed:
	$(MAKE) check-floorplan-partition CHECK_PARTITION_DEF=$(BUILD)/acq_subcarrier/final.def CHECK_ROUTED=--routed
	$(MAKE) check-floorplan-top CHECK_PARTITION_DEF=$(BUILD)/acq_subcarrier/final.def \
	    CHECK_TOP_DEF=$(BUILD)/furling_acq/final.def

# Spare settings shared by both levels, then each level's grid, regions and
# reach
CHECK_SPARE_SETTINGS = --setting 'SPARE_GROUP=$(SPARE_GROUP)' \
                       --setting SPARE_TIE_CELL=$(SPARE_TIE_CELL) \
                       --setting SPARE_TIES=$(SPARE_TIES) \
                       --setting SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT)

check-floorplan-partition:
	python3 scripts/check_floorplan.py --level partition --def $(CHECK_PARTITION_DEF) $(CHECK_ROUTED) \
	    --lef $(CHECK_LEFS) \
	    $(addprefix --limits ,$(CHECK_PARTITION_LIMITS)) \
	    --setting OUTLINE=$(OUTLINE) \
	    --setting 'PARTITION_FLOORPLAN_ARGS=$(PARTITION_FLOORPLAN_ARGS)' \
	    --setting CORE_UTILIZATION=$(CORE_UTILIZATION) \
	    --setting MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	    --setting MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    $(CHECK_SPARE_SETTINGS) \
	    --setting 'SPARE_GRID=$(PARTITION_SPARE_GRID)' \
	    --setting 'SPARE_REGIONS=$(PARTITION_SPARE_REGIONS)' \
	    --setting SPARE_REACH=$(PARTITION_SPARE_REACH)

check-floorplan-top:
	python3 scripts/check_floorplan.py --level top --def $(CHECK_TOP_DEF) \
	    --partition-def $(CHECK_PARTITION_DEF) \
	    --lef $(CHECK_LEFS) $(sort $(wildcard $(TOP_MACRO_LEFS)) views/deskew_pll.lef) \
	    $(addprefix --limits ,$(CHECK_TOP_LIMITS)) \
	    --setting OUTLINE=$(OUTLINE) \
	    --setting MIN_ROUTING_LAYER=$(CHECK_TOP_MIN_LAYER) \
	    --setting MAX_ROUTING_LAYER=$(CHECK_TOP_MAX_LAYER) \
	    --setting TOP_CHANNEL=$(TOP_CHANNEL) \
	    --setting TOP_WEST_CHANNEL=$(TOP_WEST_CHANNEL) \
	    --setting TOP_NORTH_CHANNEL=$(TOP_NORTH_CHANNEL) \
	    --setting TOP_PLL_HALO=$(TOP_PLL_HALO) \
	    $(CHECK_SPARE_SETTINGS) \
	    --setting 'SPARE_GRID=$(TOP_SPARE_GRID)' \
	    --setting 'SPARE_REGIONS=$(TOP_SPARE_REGIONS)' \
	    --setting SPARE_REACH=$(TOP_SPARE_REACH) \
	    $(if $(CHECK_TOP_USED_SPARES),--used-spares $(CHECK_TOP_USED_SPARES))

# ==============================================================================
# Four-state simulation
# ==============================================================================

# The PLL's behavioural model stands in for its port stub.
XCHECK_FILES = $(sort $(wildcard rtl/common/*.sv)) \
               $(sort $(wildcard rtl/partition/*.sv)) \
               $(sort $(wildcard rtl/spine/*.sv)) \
               $(filter-out rtl/top/deskew_pll.sv,$(sort $(wildcard rtl/top/*.sv))) \
               tb/models/deskew_pll_model.sv tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x64.sv \
               tb/furling_acq_xcheck_tb.sv
XCHECK_SEED ?= 1

# Kit cells that the clock mux and clock gate wrappers instantiate
XCHECK_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                     $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(CHECKS_DIR)/xcheck.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XCHECK_FILES) > $@
	@printf -- '-v %s\n' $(XCHECK_CELL_MODELS) >> $@

# A run passes only on its closing line, so a bench that stops early fails.
xcheck: $(CHECKS_DIR)/xcheck.f
	@for bypass in 0 1; do \
	    log=$(CHECKS_DIR)/xcheck_bypass$$bypass.log; \
	    echo "pll_bypass $$bypass"; \
	    status=0; \
	    $(call four_state_simulation,$<,furling_acq_xcheck_tb,$(XCHECK_SEED),+pll_bypass=$$bypass,$$log) || status=$$?; \
	    grep -h "^PASS\|^FAIL" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^xcheck: all items passed" $$log; then \
	        echo "xcheck failed with pll_bypass $$bypass, see $$log"; exit 1; \
	    fi; \
	done

# ==============================================================================
# SLVT share
# ==============================================================================

check-vt:
	python3 scripts/check_vt_share.py $(CHECK_PARTITION_NETLIST)
	$(if $(wildcard $(CHECK_TOP_NETLIST)),python3 scripts/check_vt_share.py --top furling_acq \
	    $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),@echo "INFO  top netlist not built yet, whole design not counted")

# The same on the routed netlists, after the threshold swaps of the clock
# tree and routing stages
.PHONY: check-vt-routed check-vt-routed-fault
check-vt-routed:
	$(MAKE) check-vt CHECK_PARTITION_NETLIST=$(BUILD)/acq_subcarrier/final.v CHECK_TOP_NETLIST=$(BUILD)/furling_acq/final.v

# The routed partition with every logic cell's RVT renamed to SLVT must fail,
# though its fill cells alone would bring the share under the limit.
check-vt-routed-fault:
	@mkdir -p $(CHECKS_DIR)
	@sed -E '/^ *(FILLER|TAPCELL)/! s/(_ASAP7_75t_)R\b/\1SL/g' $(BUILD)/acq_subcarrier/final.v \
	    > $(CHECKS_DIR)/slvt_routed_netlist.v
	@if python3 scripts/check_vt_share.py $(CHECKS_DIR)/slvt_routed_netlist.v; then \
	    echo "FAIL  SLVT check passed a routed netlist of mostly SLVT logic cells"; exit 1; \
	fi; \
	echo "PASS  SLVT check fails on the routed logic cells, fill cells left out"

# ==============================================================================
# The checks seen to fail
# ==============================================================================

# The floorplan tests cover both outlines, whichever one this make builds, so
# each outline's spare settings, floorplan options and limits files are read
# from a make of that outline. Those of outline B carry the prefix B_.
# MAKEFLAGS is cleared so that options such as -n or -t of this make do not
# reach the reading.
CHECK_OUTLINE_NAMES = PARTITION_SPARE_GRID PARTITION_SPARE_REGIONS PARTITION_SPARE_REACH \
                      TOP_SPARE_GRID TOP_SPARE_REGIONS TOP_SPARE_REACH \
                      PARTITION_FLOORPLAN_ARGS CHECK_PARTITION_LIMITS CHECK_TOP_LIMITS
check_outline_settings = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory OUTLINE=$(1) \
    --eval 'check-outline-settings: ; @echo $(foreach name,$(CHECK_OUTLINE_NAMES),$(2)$(name)=\"$$($(name))\")' \
    check-outline-settings)

# Each check must fail on a bad input: damaged copies of the layouts, a
# simulation without reset, and a netlist with its RVT cells renamed to SLVT.
test-checks: $(CHECKS_DIR)/xcheck.f
	$(call check_outline_settings,base,) $(call check_outline_settings,b,B_) \
	    python3 -m pytest -q -p no:cacheprovider scripts/test_check_floorplan.py
	@log=$(CHECKS_DIR)/xcheck_no_reset.log; \
	if $(call four_state_simulation,$<,furling_acq_xcheck_tb,$(XCHECK_SEED),+no_reset +pll_bypass=1,$$log); then \
	    echo "FAIL  xcheck passed without reset, see $$log"; exit 1; \
	fi; \
	grep -q "^FAIL south_status" $$log || { echo "FAIL  xcheck without reset stopped early, see $$log"; exit 1; }; \
	echo "PASS  xcheck fails without reset"
	@sed -E 's/(_ASAP7_75t_)R\b/\1SL/g' $(CHECK_PARTITION_NETLIST) > $(CHECKS_DIR)/slvt_netlist.v
	@if python3 scripts/check_vt_share.py $(CHECKS_DIR)/slvt_netlist.v; then \
	    echo "FAIL  SLVT check passed a netlist of mostly SLVT cells"; exit 1; \
	fi; \
	python3 scripts/check_vt_share.py --limit 80 $(CHECKS_DIR)/slvt_netlist.v > /dev/null \
	    || { echo "FAIL  SLVT check ignores its limit"; exit 1; }; \
	echo "PASS  SLVT check fails above its limit"

# ==============================================================================
# Worst paths by class
# ==============================================================================

# The 20 worst setup paths of each routed level at SS, by class. Another
# layout or constraint file can be named on the command line.
.PHONY: worst-paths
WORST_DIR           ?= $(BUILD)/paths
WORST_PARTITION_DIR ?= $(BUILD)/acq_subcarrier
WORST_TOP_DIR       ?= $(BUILD)/furling_acq
WORST_PARTITION_SDC ?= $(PARTITION_SDC)
WORST_TOP_SDC       ?= $(TOP_SDC)

# $(call worst_paths,LEVEL,DIR,SDC,LEFS,LIBS)
define worst_paths
	WORST_DEF=$(2)/final.def WORST_SPEF=$(2)/final.spef WORST_SDC=$(3) WORST_COUNT=20 \
	WORST_LEFS='$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(4)' WORST_LIBS='$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS) $(5)' \
	WORST_OUT=$(WORST_DIR)/$(1).txt $(call run_layout,scripts/worst_paths.tcl,$(WORST_DIR)/$(1).log)
	@grep -h "^worst slack" $(WORST_DIR)/$(1).log
	python3 scripts/path_classes.py --label "$(1): " $(WORST_DIR)/$(1).txt
endef

worst-paths:
	@mkdir -p $(WORST_DIR)
	$(call worst_paths,partition,$(WORST_PARTITION_DIR),$(WORST_PARTITION_SDC),,)
	$(call worst_paths,top,$(WORST_TOP_DIR),$(WORST_TOP_SDC),$(WORST_PARTITION_DIR)/views/acq_subcarrier.lef \
	    views/deskew_pll.lef,$(WORST_PARTITION_DIR)/views/acq_subcarrier_ss.lib views/deskew_pll_ss.lib)

# ==============================================================================
# SRAM paths at both grades
# ==============================================================================

# Reported apart, since the SRAM views are typical only and the figures are
# estimates
.PHONY: sram-paths
sram-paths:
	@mkdir -p $(CHECKS_DIR)
	$(foreach grade,fast standard, \
	    $(PARTITION_ENV) SDC_FILE=constraints/$(grade)/$(PARTITION)_func.sdc \
	    SRAM_PATHS_OUT=$(CHECKS_DIR)/sram_paths_$(grade).txt \
	    $(call run_layout,scripts/sram_paths.tcl,$(CHECKS_DIR)/sram_paths_$(grade).log) && \
	    cat $(CHECKS_DIR)/sram_paths_$(grade).txt &&) true

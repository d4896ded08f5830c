# ------------------------------------------------------------------------------
# power.mk
# Power breakdown by unit and kind of each sign-off run
# ------------------------------------------------------------------------------

.PHONY: power-breakdown

POWER_DIR ?= $(BUILD)/power

# The sign-off runs and routed levels that the breakdown reads. Pointed at
# another build, they are only read.
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_LAYOUT_DIR  ?= build

POWER_PARTITION = $(or $(TOP_PARTITION),acq_subcarrier)
POWER_TOP       = $(or $(TOP),furling_acq)

# Release 1.5's goals on the whole block, 90% of release 1.4's figures
# rounded down
POWER_GOAL_$(POWER_TOP)_1125 = 455.89
POWER_GOAL_$(POWER_TOP)      = 430.36

# Every configuration whose sign-off run has a power table
POWER_CONFIGS = $(filter-out %.limits,$(basename $(notdir $(wildcard signoff/*.toml))))
POWER_PRESENT = $(foreach config,$(POWER_CONFIGS), \
                  $(if $(wildcard $(POWER_SIGNOFF_DIR)/$(config)/power/instances.tsv),$(config)))

# Only the sequential cells' and the macros' Liberty files are read, for the
# flops, latches, clock gates and clock pins.
POWER_SEQ_LIBS = $(filter %_SEQ_RVT_TT_nldm_220123.lib %_SEQ_LVT_TT_nldm_220123.lib \
                          %_SEQ_SLVT_TT_nldm_220123.lib,$(TYPICAL_LIB_FILES))

POWER_PARTITION_VIEWS = $(POWER_LAYOUT_DIR)/$(POWER_PARTITION)/views
POWER_PARTITION_INPUTS = --rtl $(sort $(wildcard rtl/partition/*.sv)) \
                         --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
                         --liberty $(POWER_SEQ_LIBS) $(ADDITIONAL_LIBS)
POWER_TOP_INPUTS = --rtl $(sort $(wildcard rtl/spine/*.sv rtl/top/*.sv)) \
                   --lef $(SC_LEF) views/deskew_pll.lef $(POWER_PARTITION_VIEWS)/$(POWER_PARTITION).lef \
                   --liberty $(POWER_SEQ_LIBS) views/deskew_pll_tt.lib \
                             $(POWER_PARTITION_VIEWS)/$(POWER_PARTITION)_tt.lib

# $(call power_rule,CONFIG,LEVEL,INPUTS,PREREQUISITES)
define power_rule
$(POWER_DIR)/$(1).rst: FORCE $(4)
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --label $(1) \
	    --instances $(POWER_SIGNOFF_DIR)/$(1)/power/instances.tsv \
	    --netlist $(POWER_LAYOUT_DIR)/$(2)/final.v \
	    --wrappers $(sort $(wildcard rtl/common/*.sv)) $(3) \
	    --config signoff/$(1).toml --report $(POWER_SIGNOFF_DIR)/$(1)/report.json \
	    --rst $(POWER_DIR)/$(1).rst --csv $(POWER_DIR)/$(1).csv
endef

$(foreach config,$(filter $(POWER_PARTITION)%,$(POWER_PRESENT)), \
  $(eval $(call power_rule,$(config),$(POWER_PARTITION),$(POWER_PARTITION_INPUTS))))

# The top's whole-block view takes the partition's breakdown of its own grade.
$(foreach config,$(filter $(POWER_TOP)%,$(POWER_PRESENT)), \
  $(eval $(call power_rule,$(config),$(POWER_TOP), \
    $(POWER_TOP_INPUTS) --partition $(POWER_DIR)/$(subst $(POWER_TOP),$(POWER_PARTITION),$(config)).csv \
    --goal-mw $(POWER_GOAL_$(config)), \
    $(POWER_DIR)/$(subst $(POWER_TOP),$(POWER_PARTITION),$(config)).rst)))

power-breakdown: $(foreach config,$(POWER_PRESENT),$(POWER_DIR)/$(config).rst)
	@test -n "$(strip $(POWER_PRESENT))" || { echo "FAIL  no power table under $(POWER_SIGNOFF_DIR)"; exit 1; }

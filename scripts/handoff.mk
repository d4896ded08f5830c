# ------------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels, with their checks
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-faults

HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work

# The routed levels that the views are taken from. Pointed at another build,
# they are only read, and make stops at the first file missing there. The
# names come from the top's flow, which is read before this file.
HANDOFF_OWN_PARTITION_DIR = $(BUILD)/$(TOP_PARTITION)
HANDOFF_PARTITION_DIR    ?= $(HANDOFF_OWN_PARTITION_DIR)
HANDOFF_TOP_DIR          ?= $(TOP_DIR)
HANDOFF_PARTITION_VIEWS   = $(HANDOFF_PARTITION_DIR)/views

HANDOFF_MODES   = func bypass
HANDOFF_CORNERS = ss tt ff

# The base outline's constraints go out for both grades, and outline B's for
# the one grade that it is signed off at. The layouts are closed at the build
# grade, whose constraints the timing views and the budgets are taken from.
HANDOFF_GRADES     = $(if $(filter base,$(OUTLINE)),fast standard,$(GRADE))
HANDOFF_VIEW_GRADE = $(GRADE)

# Partition constraints and sign-off configurations of an outline other than
# the base carry its name (acq_subcarrier_b_func.sdc, acq_subcarrier_b.toml).
# The top's constraints are the grade's own in every outline.
HANDOFF_SUFFIX = $(if $(filter-out base,$(OUTLINE)),_$(OUTLINE))

# $(call grade_signoff,LEVEL,GRADE): the level's sign-off configuration
grade_signoff = signoff/$(1)$(if $(filter fast,$(2)),_1125)$(HANDOFF_SUFFIX).toml

# $(call handoff_partition_sdc,GRADE,MODE): the partition's mode file
handoff_partition_sdc = constraints/$(1)/$(TOP_PARTITION)$(HANDOFF_SUFFIX)_$(2).sdc

# The mode files of both levels at each grade, and every project file that
# they source, so that no other outline's files go out.
HANDOFF_MODE_SDCS = $(foreach grade,$(HANDOFF_GRADES),\
    $(foreach mode,func func_tap bypass shift,constraints/$(grade)/$(TOP)_$(mode).sdc) \
    $(foreach mode,func shift,$(call handoff_partition_sdc,$(grade),$(mode))))
handoff_sourced = $(foreach file,$(1),$(file) \
    $(call handoff_sourced,$(shell sed -n 's|^ *source \(constraints/[^ ]*\).*|\1|p' $(file))))
HANDOFF_SOURCED_SDCS := $(sort $(call handoff_sourced,$(HANDOFF_MODE_SDCS)))
HANDOFF_PROJECT_SDCS := $(foreach file,$(HANDOFF_SOURCED_SDCS),$(if $(findstring /,$(patsubst constraints/%,%,$(file))),,$(file))) \
                        $(foreach grade,$(HANDOFF_GRADES),$(filter constraints/$(grade)/%,$(HANDOFF_SOURCED_SDCS)))

# $(call handoff_sdc_grade,FILE): the grade folder that holds a constraint
# file, or for the bodies that every grade's mode files source, both grades
# or the outline's one
HANDOFF_BODY_GRADE = $(if $(word 2,$(HANDOFF_GRADES)),both,$(HANDOFF_GRADES))
handoff_sdc_grade  = $(if $(findstring /,$(patsubst constraints/%,%,$(1))),$(firstword $(subst /, ,$(patsubst constraints/%,%,$(1)))),$(HANDOFF_BODY_GRADE))

handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# ==============================================================================
# Levels
# ==============================================================================

# Each level is built in a make of its own, so that the top is read with
# the routed partition's views that the first one leaves.
# make handoff gives both outlines' sets, each outline in a make of its own;
# handoff-outline gives the set of the outline named by OUTLINE.
.PHONY: handoff-outline
handoff:
	$(MAKE) OUTLINE=base handoff-outline
	$(MAKE) OUTLINE=b handoff-outline

handoff-outline:
ifeq ($(HANDOFF_PARTITION_DIR),$(HANDOFF_OWN_PARTITION_DIR))
	$(MAKE) gds views
endif
ifeq ($(HANDOFF_TOP_DIR),$(TOP_DIR))
	$(MAKE) gds-top
endif
	$(MAKE) handoff-views

# ==============================================================================
# Copied views
# ==============================================================================

# FILE|VIEW|GRADE|OUTLINE|SOURCE, FILE in the hand-off folder. GRADE is that
# of a timing view, both where it serves either grade, and - for the rest.
# OUTLINE is the one built, or both for the PLL's views and model and the
# notes, which serve either. The partition's views are written from the build
# grade's constraints, and the PLL's state no frequency.
HANDOFF_COPIES = \
    $(TOP_PARTITION).gds|GDS|-|$(OUTLINE)|$(HANDOFF_PARTITION_DIR)/final.gds \
    $(TOP).gds|GDS|-|$(OUTLINE)|$(HANDOFF_TOP_DIR)/final.gds \
    $(TOP_PARTITION).lef|LEF|-|$(OUTLINE)|$(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_PARTITION)_$(corner).lib|Liberty|$(HANDOFF_VIEW_GRADE)|$(OUTLINE)|$(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION)_$(corner).lib) \
    $(TOP_PARTITION).v|netlist|-|$(OUTLINE)|$(HANDOFF_PARTITION_DIR)/final.v \
    $(TOP).v|netlist|-|$(OUTLINE)|$(HANDOFF_TOP_DIR)/final.v \
    $(TOP_PARTITION).spef|SPEF|-|$(OUTLINE)|$(HANDOFF_PARTITION_DIR)/final.spef \
    $(TOP).spef|SPEF|-|$(OUTLINE)|$(HANDOFF_TOP_DIR)/final.spef \
    $(foreach sdc,$(HANDOFF_PROJECT_SDCS),$(sdc)|SDC|$(call handoff_sdc_grade,$(sdc))|$(OUTLINE)|$(sdc)) \
    deskew_pll.lef|LEF|-|both|views/deskew_pll.lef \
    $(foreach corner,$(HANDOFF_CORNERS),deskew_pll_$(corner).lib|Liberty|both|both|views/deskew_pll_$(corner).lib) \
    deskew_pll_model.sv|model|-|both|tb/models/deskew_pll_model.sv \
    integration.rst|notes|-|both|doc/integration.rst

handoff_field = $(word $(2),$(subst |, ,$(1)))

define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call handoff_field,$(entry),1),$(call handoff_field,$(entry),5))))

# ==============================================================================
# Constraints for the views
# ==============================================================================

# The views are written from the constraints without their driving cells,
# which would otherwise count into every arc, and the grade's mode files
# source the stripped bodies.
HANDOFF_SDCS = $(patsubst constraints/%,$(HANDOFF_WORK)/sdc/%,$(HANDOFF_PROJECT_SDCS))

$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< | sed 's|source constraints/|source $(HANDOFF_WORK)/sdc/|' > $@

# ==============================================================================
# Top-level abstract
# ==============================================================================

HANDOFF_LAYOUT_ENV = HANDOFF_TOP_DEF=$(HANDOFF_TOP_DIR)/final.def \
                     HANDOFF_MACRO_LEFS='$(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION).lef views/deskew_pll.lef'

$(HANDOFF_WORK)/$(TOP).lef: $(HANDOFF_TOP_DIR)/final.def $(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION).lef \
                            views/deskew_pll.lef scripts/handoff_top_abstract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_LAYOUT_ENV) HANDOFF_LEF=$@ \
	    $(call run_layout,scripts/handoff_top_abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF_WORK)/abstract_check.txt: $(HANDOFF_WORK)/$(TOP).lef $(HANDOFF_TOP_DIR)/final.v scripts/check_abstract.py
	python3 scripts/check_abstract.py --lef $< --netlist $(HANDOFF_TOP_DIR)/final.v --top $(TOP) > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/$(TOP).lef $(HANDOFF_WORK)/abstract_check.txt
	@mkdir -p $(@D)
	cp $< $@

# ==============================================================================
# Top-level timing views
# ==============================================================================

# One session for each mode and corner, with that corner's libraries alone.
# $(call handoff_timing,MODE,CORNER)
define handoff_timing
$(HANDOFF_WORK)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_TOP_DIR)/final.def $(HANDOFF_TOP_DIR)/final.spef $(HANDOFF_SDCS) \
        $(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION).lef $(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION)_$(2).lib \
        views/deskew_pll_$(2).lib scripts/handoff_top_timing.tcl
	@mkdir -p $$(@D)
	$(HANDOFF_LAYOUT_ENV) \
	    HANDOFF_CELL_LIBS='$(call corner_libs,$(call handoff_upper,$(2)),$(LAYOUT_VT))' \
	    HANDOFF_MACRO_LIBS='$(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION)_$(2).lib views/deskew_pll_$(2).lib' \
	    HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(HANDOFF_VIEW_GRADE)/$(TOP)_$(1).sdc HANDOFF_TOP_SPEF=$(HANDOFF_TOP_DIR)/final.spef \
	    HANDOFF_LIBRARY=$(TOP)_$(1)_$(2) HANDOFF_LIB=$$@ HANDOFF_CLOCKS=$(HANDOFF_WORK)/$(TOP)_$(1)_$(2).clocks \
	    $$(call run_layout,scripts/handoff_top_timing.tcl,$(HANDOFF_WORK)/timing_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

HANDOFF_TOP_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).lib))

# Every port in every view, and an arc from ref_clk to each output port that
# carries a generated clock, whose latency is listed beside the views.
$(HANDOFF_DIR)/$(TOP)_forwarded_clocks.txt: $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_TOP_LIBS)) \
                                             $(HANDOFF_TOP_DIR)/final.v scripts/check_timing_views.py
	@mkdir -p $(@D)
	python3 scripts/check_timing_views.py --lib $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_TOP_LIBS)) \
	    --clocks-dir $(HANDOFF_WORK) --netlist $(HANDOFF_TOP_DIR)/final.v --top $(TOP) --output $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP_LIBS)): $(HANDOFF_DIR)/%: $(HANDOFF_WORK)/% \
                                                  $(HANDOFF_DIR)/$(TOP)_forwarded_clocks.txt
	cp $< $@

# ==============================================================================
# Flat netlist
# ==============================================================================

# The flat netlist and the hierarchical pair are each linked and written back
# by the layout tool, and the two results must connect the same pins.
HANDOFF_LINK_ENV = PLL_LEF=views/deskew_pll.lef

$(HANDOFF_WORK)/$(TOP)_flat.v: $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_PARTITION_DIR)/final.v \
                               scripts/flatten_netlist.py
	@mkdir -p $(@D)
	python3 scripts/flatten_netlist.py --top-netlist $(HANDOFF_TOP_DIR)/final.v --top $(TOP) \
	    --partition-netlist $(HANDOFF_PARTITION_DIR)/final.v --partition $(TOP_PARTITION) --output $@

$(HANDOFF_WORK)/linked_pair.v: $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_PARTITION_DIR)/final.v \
                               scripts/handoff_netlist.tcl
	$(HANDOFF_LINK_ENV) LINK_NETLISTS='$(HANDOFF_PARTITION_DIR)/final.v $(HANDOFF_TOP_DIR)/final.v' \
	    LINK_OUTPUT=$@ $(call run_layout,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/link_pair.log)

$(HANDOFF_WORK)/linked_%.v: $(HANDOFF_WORK)/$(TOP)_%.v scripts/handoff_netlist.tcl
	$(HANDOFF_LINK_ENV) LINK_NETLISTS=$< LINK_OUTPUT=$@ \
	    $(call run_layout,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/link_$*.log)

$(HANDOFF_WORK)/flat_equivalence.txt: $(HANDOFF_WORK)/linked_pair.v $(HANDOFF_WORK)/linked_flat.v \
                                      scripts/compare_netlists.py
	python3 scripts/compare_netlists.py --reference $< --candidate $(HANDOFF_WORK)/linked_flat.v \
	    --top $(TOP) --report $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The flat netlist is also proved equal to the pair by the equivalence
# checker, register by register, with the SRAMs and the PLL at their pins.
HANDOFF_EQUIVALENCE_LIBS = $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS) views/deskew_pll_ss.lib

# $(call handoff_equivalence_vars,TARGET,CANDIDATE,FOLDER)
define handoff_equivalence_vars
$(1): NEQ_TOP       = $(TOP)
$(1): NEQ_GOLDEN    = $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_PARTITION_DIR)/final.v
$(1): NEQ_CANDIDATE = $(2)
$(1): NEQ_LIBS      = $(abspath $(HANDOFF_EQUIVALENCE_LIBS))
$(1): NEQ_CLOCKS    = ref_clk reg_clk scan_clk
$(1): NEQ_DIR       = $$(shell readlink -m $(3))
endef

$(eval $(call handoff_equivalence_vars,$(HANDOFF_WORK)/flat_proof.txt,$(HANDOFF_WORK)/$(TOP)_flat.v,$(HANDOFF_WORK)/flat_proof))

$(HANDOFF_WORK)/flat_proof.txt: $(HANDOFF_WORK)/$(TOP)_flat.v $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_PARTITION_DIR)/final.v \
                                $(NETLIST_EQUIVALENCE_INPUTS) views/deskew_pll_ss.lib
	@rm -f $@
	$(run_netlist_equivalence)
	cp $(HANDOFF_WORK)/flat_proof/verdict.txt $@

$(HANDOFF_DIR)/$(TOP)_flat.v: $(HANDOFF_WORK)/$(TOP)_flat.v $(HANDOFF_WORK)/flat_equivalence.txt \
                              $(HANDOFF_WORK)/flat_proof.txt
	@mkdir -p $(@D)
	cp $< $@

# ==============================================================================
# Resolved constraints
# ==============================================================================

# Each mode of each level at each grade, resolved on the routed layout so
# that it needs neither the sign-off command's helper nor the project's
# shared files, and read back in a fresh session, which must give the same
# slacks.
HANDOFF_RESOLVED_MODES = $(TOP)_func $(TOP)_bypass $(TOP)_shift $(TOP_PARTITION)_func $(TOP_PARTITION)_shift
HANDOFF_RESOLVED       = $(HANDOFF_WORK)/resolved
HANDOFF_RESOLVED_FILES = $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(grade)/,$(HANDOFF_RESOLVED_MODES)))

HANDOFF_OUTLINE_NAME = $(if $(filter b,$(OUTLINE)),outline B,the base outline)

# $(call handoff_mode_sdc,GRADE/LEVEL-MODE): the project's mode file
handoff_mode_sdc = $(strip $(if $(filter $(TOP)_%,$(notdir $(1))),constraints/$(1).sdc,\
    $(call handoff_partition_sdc,$(patsubst %/,%,$(dir $(1))),$(patsubst $(TOP_PARTITION)_%,%,$(notdir $(1))))))

# $(call handoff_resolved_env,GRADE/LEVEL-MODE)
handoff_resolved_env = $(if $(filter $(TOP)_%,$(notdir $(1))),$(handoff_resolved_top),$(handoff_resolved_partition)) \
    HANDOFF_SDC=$(call handoff_mode_sdc,$(1)) HANDOFF_SDC_WRITTEN=$(HANDOFF_RESOLVED)/$(1).sdc \
    HANDOFF_SDC_SLACKS=$(HANDOFF_RESOLVED)/$(1).slacks

handoff_resolved_top = HANDOFF_SDC_DEF=$(HANDOFF_TOP_DIR)/final.def HANDOFF_SDC_SPEF=$(HANDOFF_TOP_DIR)/final.spef \
    HANDOFF_SDC_LEFS='$(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION).lef views/deskew_pll.lef' \
    HANDOFF_SDC_SLOW_LIBS='$(SLOW_LIB_FILES) $(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION)_ss.lib views/deskew_pll_ss.lib' \
    HANDOFF_SDC_FAST_LIBS='$(FAST_LIB_FILES) $(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION)_ff.lib views/deskew_pll_ff.lib'

handoff_resolved_partition = HANDOFF_SDC_DEF=$(HANDOFF_PARTITION_DIR)/final.def \
    HANDOFF_SDC_SPEF=$(HANDOFF_PARTITION_DIR)/final.spef HANDOFF_SDC_LEFS='$(ADDITIONAL_LEFS)' \
    HANDOFF_SDC_SLOW_LIBS='$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)' HANDOFF_SDC_FAST_LIBS='$(FAST_LIB_FILES) $(ADDITIONAL_LIBS)'

handoff_level_dir = $(if $(filter $(TOP)_%,$(notdir $(1))),$(HANDOFF_TOP_DIR),$(HANDOFF_PARTITION_DIR))

# $(call handoff_resolved,GRADE/LEVEL-MODE)
define handoff_resolved
$(HANDOFF_RESOLVED)/$(1).slacks: $(call handoff_level_dir,$(1))/final.def $(call handoff_level_dir,$(1))/final.spef \
        $(HANDOFF_PROJECT_SDCS) $(HANDOFF_PARTITION_VIEWS)/$(TOP_PARTITION)_ss.lib scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$(call handoff_resolved_env,$(1)) HANDOFF_SDC_STEP=write \
	    $$(call run_layout,scripts/handoff_sdc.tcl,$(HANDOFF_RESOLVED)/$(1)_write.log)

$(HANDOFF_RESOLVED)/$(1).check: $(HANDOFF_RESOLVED)/$(1).slacks
	$(call handoff_resolved_env,$(1)) HANDOFF_SDC_STEP=check \
	    $$(call run_layout,scripts/handoff_sdc.tcl,$(HANDOFF_RESOLVED)/$(1)_check.log)
	grep -h "^PASS" $(HANDOFF_RESOLVED)/$(1)_check.log > $$@

$(HANDOFF_DIR)/sdc/$(1).sdc: $(HANDOFF_RESOLVED)/$(1).check
	@mkdir -p $$(@D)
	{ echo "# Constraints of $(notdir $(1)) at the $(patsubst %/,%,$(dir $(1))) grade, resolved on the routed layout of"; \
	  echo "# $(HANDOFF_OUTLINE_NAME) by scripts/handoff_sdc.tcl from $(call handoff_mode_sdc,$(1)),"; \
	  echo "# whose comments give the reasons."; \
	  echo "# Generated: do not edit."; \
	  cat $(HANDOFF_RESOLVED)/$(1).sdc; } > $$@
endef
$(foreach file,$(HANDOFF_RESOLVED_FILES),$(eval $(call handoff_resolved,$(file))))

# ==============================================================================
# Partition budgets
# ==============================================================================

# The budgets that the partition is closed to, at each grade: the grade's
# constraints checked against that grade's sign-off entries. The budgets do
# not depend on the period, so the two files differ only in their sources.
HANDOFF_BUDGET_SDC     = $(call handoff_partition_sdc,$(HANDOFF_VIEW_GRADE),func)
HANDOFF_BUDGET_SIGNOFF = $(call grade_signoff,$(TOP_PARTITION),$(HANDOFF_VIEW_GRADE))

# $(call handoff_budgets,GRADE)
define handoff_budgets
$(HANDOFF_DIR)/$(TOP_PARTITION)_budgets_$(1).csv: $(HANDOFF_PROJECT_SDCS) \
        $(call grade_signoff,$(TOP_PARTITION),$(1)) $(HANDOFF_PARTITION_DIR)/final.v scripts/partition_budgets.py
	@mkdir -p $$(@D)
	python3 scripts/partition_budgets.py --sdc $(call handoff_partition_sdc,$(1),func) \
	    --signoff $(call grade_signoff,$(TOP_PARTITION),$(1)) --netlist $(HANDOFF_PARTITION_DIR)/final.v \
	    --module $(TOP_PARTITION) --output $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_budgets,$(grade))))

# ==============================================================================
# Spare cell maps
# ==============================================================================

# Every spare gate and flop of each routed level, with its tied inputs and
# clock, for metal-only ECOs. A top that an ECO has changed needs the list of
# the spares it took, one name a line.
HANDOFF_TOP_USED_SPARES ?=

$(HANDOFF_DIR)/$(TOP_PARTITION)_spares.csv: $(HANDOFF_PARTITION_DIR)/final.def scripts/spare_map.py \
                                             scripts/check_floorplan.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $< --lef $(SC_LEF) --tie-cell $(SPARE_TIE_CELL) --output $@

$(HANDOFF_DIR)/$(TOP)_spares.csv: $(HANDOFF_TOP_DIR)/final.def scripts/spare_map.py scripts/check_floorplan.py \
                                   $(HANDOFF_TOP_USED_SPARES)
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $< --lef $(SC_LEF) --tie-cell $(SPARE_TIE_CELL) --output $@ \
	    $(if $(HANDOFF_TOP_USED_SPARES),--used-spares $(HANDOFF_TOP_USED_SPARES))

# ==============================================================================
# Manifest
# ==============================================================================

# Generated views name their script and its inputs, joined by +.
HANDOFF_MADE = \
    $(TOP).lef|LEF|-|$(OUTLINE)|scripts/handoff_top_abstract.tcl+$(HANDOFF_TOP_DIR)/final.def \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).lib|Liberty|$(HANDOFF_VIEW_GRADE)|$(OUTLINE)|scripts/handoff_top_timing.tcl+$(HANDOFF_TOP_DIR)/final.def+$(HANDOFF_TOP_DIR)/final.spef+constraints/$(HANDOFF_VIEW_GRADE)/$(TOP)_$(mode).sdc)) \
    $(TOP)_forwarded_clocks.txt|clock-latency|$(HANDOFF_VIEW_GRADE)|$(OUTLINE)|scripts/check_timing_views.py+$(TOP)_*.lib \
    $(TOP)_flat.v|netlist|-|$(OUTLINE)|scripts/flatten_netlist.py+$(HANDOFF_TOP_DIR)/final.v+$(HANDOFF_PARTITION_DIR)/final.v \
    $(foreach grade,$(HANDOFF_GRADES),$(TOP_PARTITION)_budgets_$(grade).csv|budgets|$(grade)|$(OUTLINE)|scripts/partition_budgets.py+$(call handoff_partition_sdc,$(grade),func)+$(call grade_signoff,$(TOP_PARTITION),$(grade))) \
    $(TOP_PARTITION)_spares.csv|spare-map|-|$(OUTLINE)|scripts/spare_map.py+$(HANDOFF_PARTITION_DIR)/final.def \
    $(TOP)_spares.csv|spare-map|-|$(OUTLINE)|scripts/spare_map.py+$(HANDOFF_TOP_DIR)/final.def$(if $(HANDOFF_TOP_USED_SPARES),+$(HANDOFF_TOP_USED_SPARES)) \
    $(foreach file,$(HANDOFF_RESOLVED_FILES),sdc/$(file).sdc|SDC|$(patsubst %/,%,$(dir $(file)))|$(OUTLINE)|scripts/handoff_sdc.tcl+$(call handoff_mode_sdc,$(file))+$(call handoff_level_dir,$(file))/final.def)

HANDOFF_ENTRIES = $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),$(subst |,:,$(entry)))
HANDOFF_FILES   = $(addprefix $(HANDOFF_DIR)/,$(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),\
                    $(call handoff_field,$(entry),1)))

# Every file that a copied mode file sources must be in the folder too.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	@cd $(HANDOFF_DIR) && for sdc in constraints/*.sdc constraints/*/*.sdc; do \
	    for sourced in $$(sed -n 's|^ *source \(constraints/[^ ]*\).*|\1|p' $$sdc); do \
	        [ -s $$sourced ] || { echo "FAIL  $$sdc sources $$sourced, which is not handed off"; exit 1; }; \
	    done; \
	done
	@echo "python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --outline $(OUTLINE) --output $@ ($(words $(HANDOFF_ENTRIES)) files)"
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --outline $(OUTLINE) \
	    $(foreach entry,$(HANDOFF_ENTRIES),--entry '$(entry)') --output $@

handoff-views: $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_WORK)/abstract_check.txt $(HANDOFF_WORK)/flat_equivalence.txt $(HANDOFF_WORK)/flat_proof.txt
	@cat $(foreach file,$(HANDOFF_RESOLVED_FILES),$(HANDOFF_RESOLVED)/$(file).check)
	@cat $(HANDOFF_DIR)/$(TOP)_forwarded_clocks.txt

# ==============================================================================
# Checks on bad inputs
# ==============================================================================

# Each check must fail on an input that is wrong in one known way.
HANDOFF_FAULTS        = $(HANDOFF_WORK)/faults
HANDOFF_OTHER_OUTLINE = $(if $(filter b,$(OUTLINE)),base,b)

# $(call handoff_expect_fail,LABEL,COMMAND,LOG,EXPECTED LINE)
define handoff_expect_fail
	@if $(2) > $(3) 2>&1; then echo "FAIL  $(1): the check passed"; exit 1; fi
	@grep -q "$(4)" $(3) || { echo "FAIL  $(1): the check stopped for another reason, see $(3)"; exit 1; }
	@echo "PASS  $(1): $$(grep -m1 "$(4)" $(3))"
endef

# The equivalence run on a flat netlist with the first inverter's input
# tied low, in a make of its own so that its failure can be read.
$(eval $(call handoff_equivalence_vars,$(HANDOFF_FAULTS)/flat_proof.txt,$(HANDOFF_FAULTS)/$(TOP)_tied.v,$(HANDOFF_FAULTS)/flat_proof))

$(HANDOFF_FAULTS)/flat_proof.txt:
	$(run_netlist_equivalence)

# The read-back of the top's resolved func constraints with the delays of
# one port left out, in a make of its own for the same reason.
HANDOFF_FAULT_SDC_PORT = north_sc0_sof

$(HANDOFF_FAULTS)/sdc_check.txt:
	$(call handoff_resolved_env,$(HANDOFF_VIEW_GRADE)/$(TOP)_func) HANDOFF_SDC_WRITTEN=$(HANDOFF_FAULTS)/$(TOP)_func.sdc \
	    HANDOFF_SDC_STEP=check \
	    $(call run_layout,scripts/handoff_sdc.tcl,$(HANDOFF_FAULTS)/sdc_check_layout.log)

handoff-faults: $(HANDOFF_WORK)/$(TOP).lef $(HANDOFF_WORK)/linked_pair.v $(HANDOFF_WORK)/$(TOP)_func_ss.lib \
                $(HANDOFF_WORK)/$(TOP)_flat.v $(HANDOFF_RESOLVED)/$(HANDOFF_VIEW_GRADE)/$(TOP)_func.check \
                $(HANDOFF_PARTITION_DIR)/final.def
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/views

	@echo "resolved constraints without the delays of $(HANDOFF_FAULT_SDC_PORT)"
	grep -v "get_ports {$(HANDOFF_FAULT_SDC_PORT)}" $(HANDOFF_RESOLVED)/$(HANDOFF_VIEW_GRADE)/$(TOP)_func.sdc \
	    > $(HANDOFF_FAULTS)/$(TOP)_func.sdc
	@! cmp -s $(HANDOFF_RESOLVED)/$(HANDOFF_VIEW_GRADE)/$(TOP)_func.sdc $(HANDOFF_FAULTS)/$(TOP)_func.sdc \
	  || { echo "FAIL  no delay of $(HANDOFF_FAULT_SDC_PORT) found to leave out"; exit 1; }
	$(call handoff_expect_fail,resolved constraints without the delays of one port,\
	    $(MAKE) --no-print-directory $(HANDOFF_FAULTS)/sdc_check.txt,$(HANDOFF_FAULTS)/sdc_check.log,FAIL .*$(HANDOFF_FAULT_SDC_PORT))

	@echo "flat netlist with one inverter input tied low"
	sed "0,/^ *INVx[0-9]*_ASAP7_75t_[RL] [^ ]* (\.A([^)]*)/s/\.A([^)]*)/.A(1'b0)/" $(HANDOFF_WORK)/$(TOP)_flat.v \
	    > $(HANDOFF_FAULTS)/$(TOP)_tied.v
	@! cmp -s $(HANDOFF_WORK)/$(TOP)_flat.v $(HANDOFF_FAULTS)/$(TOP)_tied.v \
	  || { echo "FAIL  no inverter input found to tie low"; exit 1; }
	$(call handoff_expect_fail,flat netlist with one input tied low,\
	    $(MAKE) --no-print-directory $(HANDOFF_FAULTS)/flat_proof.txt,$(HANDOFF_FAULTS)/flat_proof.log,netlists differ)

	@echo "flat netlist without u_sc3"
	python3 scripts/flatten_netlist.py --top-netlist $(HANDOFF_TOP_DIR)/final.v --top $(TOP) \
	    --partition-netlist $(HANDOFF_PARTITION_DIR)/final.v --partition $(TOP_PARTITION) --leave-out u_sc3 \
	    --output $(HANDOFF_FAULTS)/$(TOP)_short.v
	$(HANDOFF_LINK_ENV) LINK_NETLISTS=$(HANDOFF_FAULTS)/$(TOP)_short.v LINK_OUTPUT=$(HANDOFF_FAULTS)/linked_short.v \
	    $(call run_layout,scripts/handoff_netlist.tcl,$(HANDOFF_FAULTS)/link_short.log)
	$(call handoff_expect_fail,flat netlist without u_sc3,python3 scripts/compare_netlists.py \
	    --reference $(HANDOFF_WORK)/linked_pair.v --candidate $(HANDOFF_FAULTS)/linked_short.v --top $(TOP) \
	    --report $(HANDOFF_FAULTS)/equivalence.txt,$(HANDOFF_FAULTS)/equivalence.log,instances missing)

	@echo "abstract without the ref_clk pin"
	sed '/^  PIN ref_clk$$/,/^  END ref_clk$$/d' $(HANDOFF_WORK)/$(TOP).lef > $(HANDOFF_FAULTS)/$(TOP).lef
	$(call handoff_expect_fail,abstract without ref_clk,python3 scripts/check_abstract.py \
	    --lef $(HANDOFF_FAULTS)/$(TOP).lef --netlist $(HANDOFF_TOP_DIR)/final.v --top $(TOP),\
	    $(HANDOFF_FAULTS)/abstract.log,ref_clk: no pin)

	@echo "timing view without the arc of a forwarded clock"
	cp $(HANDOFF_WORK)/$(TOP)_func_ss.lib $(HANDOFF_FAULTS)/views/
	printf '%s\n' "# port clock early ps late ps" "south_valid south_valid 500.0 520.0" \
	    > $(HANDOFF_FAULTS)/views/$(TOP)_func_ss.clocks
	$(call handoff_expect_fail,timing view without a forwarded clock arc,python3 scripts/check_timing_views.py \
	    --lib $(HANDOFF_FAULTS)/views/$(TOP)_func_ss.lib --clocks-dir $(HANDOFF_FAULTS)/views \
	    --netlist $(HANDOFF_TOP_DIR)/final.v --top $(TOP) --output $(HANDOFF_FAULTS)/views/clocks.txt,\
	    $(HANDOFF_FAULTS)/timing.log,no arc from ref_clk to south_valid)

	@echo "sign-off entries with the subcarrier input setup budget 1 ns longer"
	sed '/^name *= *\["sc_\*"/{n;s/^\(input_ns *= *\[[^,]*, *\)0\./\11./}' $(HANDOFF_BUDGET_SIGNOFF) \
	    > $(HANDOFF_FAULTS)/$(TOP_PARTITION).toml
	@! cmp -s $(HANDOFF_BUDGET_SIGNOFF) $(HANDOFF_FAULTS)/$(TOP_PARTITION).toml \
	  || { echo "FAIL  no subcarrier input budget found to lengthen"; exit 1; }
	$(call handoff_expect_fail,budgets against other sign-off entries,python3 scripts/partition_budgets.py \
	    --sdc $(HANDOFF_BUDGET_SDC) --signoff $(HANDOFF_FAULTS)/$(TOP_PARTITION).toml \
	    --netlist $(HANDOFF_PARTITION_DIR)/final.v --module $(TOP_PARTITION) \
	    --output $(HANDOFF_FAULTS)/budgets.csv,$(HANDOFF_FAULTS)/budgets.log,sc_data: input delay)

	@echo "spare map of a partition with one spare input cut from its tie cell"
	sed 's/ ( spare_g00_nand0 A )//' $(HANDOFF_PARTITION_DIR)/final.def > $(HANDOFF_FAULTS)/untied.def
	@! cmp -s $(HANDOFF_PARTITION_DIR)/final.def $(HANDOFF_FAULTS)/untied.def \
	  || { echo "FAIL  no spare input found to cut"; exit 1; }
	$(call handoff_expect_fail,spare map with an input not tied,python3 scripts/spare_map.py \
	    --def $(HANDOFF_FAULTS)/untied.def --lef $(SC_LEF) --tie-cell $(SPARE_TIE_CELL) \
	    --output $(HANDOFF_FAULTS)/spares.csv,$(HANDOFF_FAULTS)/spares.log,spare_g00_nand0/A: not tied)

	@echo "hand-off folder with an empty and a missing file"
	mkdir -p $(HANDOFF_FAULTS)/folder && touch $(HANDOFF_FAULTS)/folder/$(TOP).spef
	$(call handoff_expect_fail,folder with an empty and a missing file,python3 scripts/handoff_manifest.py \
	    --dir $(HANDOFF_FAULTS)/folder --outline $(OUTLINE) --entry '$(TOP).spef:SPEF:-:$(OUTLINE):empty' \
	    --entry '$(TOP).gds:GDS:-:$(OUTLINE):missing',$(HANDOFF_FAULTS)/manifest.log,$(TOP).gds: missing)

	@echo "hand-off folder with a resolved constraint file of no grade"
	mkdir -p $(HANDOFF_FAULTS)/graded/sdc && echo "# resolved" > $(HANDOFF_FAULTS)/graded/sdc/$(TOP)_func.sdc
	$(call handoff_expect_fail,timing view of no grade,python3 scripts/handoff_manifest.py \
	    --dir $(HANDOFF_FAULTS)/graded --outline $(OUTLINE) --entry 'sdc/$(TOP)_func.sdc:SDC:-:$(OUTLINE):resolved',\
	    $(HANDOFF_FAULTS)/grade.log,sdc/$(TOP)_func.sdc: timing view of no grade)

	@echo "hand-off folder with a view of no outline, one of an unknown outline and one of the other outline"
	mkdir -p $(HANDOFF_FAULTS)/outlined && echo "# netlist" > $(HANDOFF_FAULTS)/outlined/$(TOP).v
	$(call handoff_expect_fail,view of no outline,python3 scripts/handoff_manifest.py \
	    --dir $(HANDOFF_FAULTS)/outlined --outline $(OUTLINE) --entry '$(TOP).v:netlist:-:netlist',\
	    $(HANDOFF_FAULTS)/no_outline.log,$(TOP).v: no outline)
	$(call handoff_expect_fail,view of an unknown outline,python3 scripts/handoff_manifest.py \
	    --dir $(HANDOFF_FAULTS)/outlined --outline $(OUTLINE) --entry '$(TOP).v:netlist:-:c:netlist',\
	    $(HANDOFF_FAULTS)/unknown_outline.log,$(TOP).v: outline 'c' is not one of)
	$(call handoff_expect_fail,view of the other outline,python3 scripts/handoff_manifest.py \
	    --dir $(HANDOFF_FAULTS)/outlined --outline $(OUTLINE) --entry '$(TOP).v:netlist:-:$(HANDOFF_OTHER_OUTLINE):netlist',\
	    $(HANDOFF_FAULTS)/other_outline.log,$(TOP).v: a view of outline $(HANDOFF_OTHER_OUTLINE))

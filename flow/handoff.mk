HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work

# each corner's view of the top times the partitions by their views of the same corner
handoff_libs_rfc_bank = $(LIB_$(1))
handoff_libs_rfc_xbar = $(LIB_$(1))
handoff_libs_rfc_top = $(LIB_$(1)) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_$(1).lib)
handoff_inputs_rfc_top := $(foreach corner,$(VIEW_CORNERS),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_$(corner).lib))

handoff_sdc = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_spef = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
handoff_lib = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_lib,$(1)) $(call handoff_spef,$(1)) $(call handoff_sdc,$(1))

# one session a corner writes both modes' constraints with the mean clock arrivals resolved, and
# for the top its timing view and, at the slow corner, its abstract
define handoff_rules
$(call handoff_sdc,$(1)) $(if $(filter rfc_top,$(1)),$(call handoff_lib,$(1)) $(HANDOFF_WORK)/$(1)/$(1).lef) &: \
  $(BUILD)/$(1)/final.odb flow/handoff.tcl flow/sdc_replay.tcl constraints/$(1)/func.sdc constraints/$(1)/shift.sdc \
  $(handoff_inputs_$(1))
	@echo "$(1) handoff views"
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	@$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) LIB_CORNER="$(call handoff_libs_$(1),$(corner))" \
	  HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) $(call stage_env,$(1)) \
	  $(call layout,flow/handoff.tcl,$(HANDOFF)/logs/$(1)_$(corner).log) \
	  || { grep -E "^(Error|\[ERROR)" $(HANDOFF)/logs/$(1)_$(corner).log; exit 1; };)

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/final.v $$@

# the kit has one set of extraction rules, so the three corners share one extraction
$(call handoff_spef,$(1)) &: $(BUILD)/$(1)/final.odb
	@mkdir -p $(HANDOFF)/$(1)
	@cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_SS.spef
	@ln -f $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_TT.spef
	@ln -f $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_FF.spef
endef

# the partitions hand on the views that the top was built with
define handoff_partition_rules
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/views/$(1)_$$*.lib $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition_rules,$(level))))

# the notch is no part of the top's abstract on any layer that the cluster keeps clear there
$(HANDOFF)/rfc_top/rfc_top.lef: $(HANDOFF_WORK)/rfc_top/rfc_top.lef flow/handoff_lef.tcl flow/plan.tcl
	@LEF=$< OUT=$@ PLAN=flow/plan.tcl tclsh flow/handoff_lef.tcl

# one table of the partitions' port budgets by group and mode, read from their constraints
$(HANDOFF)/budgets.csv: scripts/budget_table.tcl flow/sdc_replay.tcl $(foreach level,$(PARTITIONS),constraints/$(level)/func.sdc constraints/$(level)/shift.sdc)
	@mkdir -p $(@D)
	@tclsh scripts/budget_table.tcl $(foreach level,$(PARTITIONS),constraints/$(level)/func.sdc constraints/$(level)/shift.sdc) > $@

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/budgets.csv
	@ls -l $(filter $(HANDOFF)/%,$^) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# worst slack of every port bus under each level's own constraints and under the delivered ones,
# one level, mode and corner a session
COMPARE := $(BUILD)/handoff-compare
compare_names := $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(level)/$(mode)_$(corner))))

define compare_rules
$(COMPARE)/$(1)/$(2)_$(3)_own.txt: $(BUILD)/$(1)/final.odb constraints/$(1)/$(2).sdc scripts/port_slack.tcl $(handoff_inputs_$(1))
	@mkdir -p $$(@D)
	@LIB_CORNER="$(call handoff_libs_$(1),$(3))" COMPARE_SDC=constraints/$(1)/$(2).sdc OUT=$$@ $(call stage_env,$(1)) \
	  $(call layout,scripts/port_slack.tcl,$$@.log) || { grep -E "^(Error|\[ERROR)" $$@.log; exit 1; }

$(COMPARE)/$(1)/$(2)_$(3)_delivered.txt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc scripts/port_slack.tcl
	@mkdir -p $$(@D)
	@LIB_CORNER="$(call handoff_libs_$(1),$(3))" COMPARE_SDC=$$< OUT=$$@ $(call stage_env,$(1)) \
	  $(call layout,scripts/port_slack.tcl,$$@.log) || { grep -E "^(Error|\[ERROR)" $$@.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call compare_rules,$(level),$(mode),$(corner))))))

.PHONY: handoff-compare handoff-compare-case
handoff-compare: $(foreach name,$(compare_names),$(COMPARE)/$(name)_own.txt $(COMPARE)/$(name)_delivered.txt)
	@python3 scripts/sdc_compare.py $(foreach name,$(compare_names),\
	  $(name)=$(COMPARE)/$(name)_own.txt,$(COMPARE)/$(name)_delivered.txt) | tee $(COMPARE)/summary.txt

# the comparison must fail on a delivered set that leaves a port negative, unconstrained or
# looser than the level's own constraints
handoff-compare-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/sdc_compare.py case=tests/cases/sdc_compare/own.txt,tests/cases/sdc_compare/delivered.txt \
	  > $(COMPARE)-case.log; then echo "the comparison passed tests/cases/sdc_compare"; exit 1; fi
	@cat $(COMPARE)-case.log
	@for fault in "slack -" "unconstrained in the delivered" "larger with the delivered"; do \
	  grep -q -- "$$fault" $(COMPARE)-case.log || { echo "missed: $$fault"; exit 1; }; done
	@echo "the comparison fails on tests/cases/sdc_compare, as it must"

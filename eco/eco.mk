# release 1.2: a functional ECO on the routed top of release 1.1; the RTL and testbench changes are
# patches applied to copies under build/eco/src, and the frozen design builds as before
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_TOP := $(ECO_FLOW)/rfc_top
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_rfc_top))
FROZEN_TOP := $(BUILD)/rfc_top/final.odb

# the frozen flow's own rules serve the ECO's build in a make of its own, which takes none of these
ifndef ECO_BUILD_ONLY

.PHONY: eco eco-sources eco-synth eco-derive

# copies of the RTL and the testbench with the patches applied, made again when any of them changes
$(ECO)/src.inputs: $(RTL_ALL) $(sort $(wildcard tb/*)) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco sources: inputs changed"; fi

$(ECO_SRC)/applied: $(ECO)/src.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@
	@echo "eco sources: $(ECO_PATCHES) applied in $(ECO_SRC)"

eco-sources: $(ECO_SRC)/applied

# the partitions are those of release 1.1, linked into the ECO's build so that the checks and
# hand-off rules read the ECO's top beside them
$(addprefix $(ECO_FLOW)/,$(PARTITIONS)):
	@mkdir -p $(@D)
	@ln -sfn $(CURDIR)/$(BUILD)/$(@F) $@

# the patched top synthesized as the frozen one was
eco-synth: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory ECO_BUILD_ONLY=1 BUILD=$(ECO_FLOW) RTL_rfc_top="$(ECO_RTL)" top-synth

$(ECO_TOP)/synth.v: eco-synth

# the change, derived by proving the frozen top's netlist against the patched RTL: the registers
# whose next state differs
$(ECO)/derived.txt: $(ECO_SRC)/applied $(BUILD)/rfc_top/synth.v
	@mkdir -p $(ECO)/logs
	@EQUIV_CLOCKS="clk, hclk" EQUIV_RULES="control_rule: off" EQUIV_BLACKBOXES="$(PARTITIONS)" THREADS=$(THREADS) \
	  $(call derive_change,rfc_top $(BUILD)/rfc_top/synth.v $(BUILD)/rfc_top/stages $(ECO)/derive $(ECO_RTL),$(ECO)/logs/derive.log,$@) \
	  || { tail -5 $(ECO)/logs/derive.log; rm -f $@; exit 1; }

eco-derive: $(ECO)/derived.txt

# the change made on the frozen routed top, and its final database, netlist and parasitics
$(ECO)/layout.inputs: eco/layout.tcl flow/final.tcl flow/corners.tcl flow/modes.tcl $(call flow_inputs,rfc_top) \
  $(call route_inputs,rfc_top) $(block_inputs_rfc_top) $(FROZEN_TOP) $(ECO)/derived.txt FORCE
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@{ sha256sum $(filter-out FORCE,$^) | sed 's| [^ ]*/| |'; echo '$(settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco layout: inputs changed"; fi

$(ECO_TOP)/final.odb: $(ECO)/layout.inputs
	@echo "rfc_top eco"
	@$(call stage_env,rfc_top) LEVEL_DIR=$(ECO_TOP) FROZEN_DB=$(FROZEN_TOP) ECO_POINTS=$(ECO)/derived.txt \
	  $(call layout,eco/layout.tcl,$(ECO_TOP)/logs/eco.log) \
	  || { grep -B2 -A2 -E "^(Error|\[ERROR)" $(ECO_TOP)/logs/eco.log | tail -20; exit 1; }
	@grep -E "^eco: [0-9]+ (cells|nets)|^router markers|^modes" $(ECO_TOP)/logs/eco.log
	@$(call stage_env,rfc_top) LEVEL_DIR=$(ECO_TOP) $(call layout,flow/final.tcl,$(ECO_TOP)/logs/final.log) \
	  || { grep -B2 -A2 -E "^(Error|\[ERROR)" $(ECO_TOP)/logs/final.log | tail -20; exit 1; }
	@grep -E "^modes" $(ECO_TOP)/logs/final.log

# the GDS merged as the frozen top's, with the partitions' layouts of release 1.1
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(call gds_script,rfc_top) $(block_gds_rfc_top) | $(addprefix $(ECO_FLOW)/,$(PARTITIONS))
	@echo "rfc_top eco gds"
	@$(call gds_merge,rfc_top,$(ECO_TOP))
	@tail -1 $(ECO_TOP)/logs/gds.log

eco: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v

# the project's checks on the ECO's top with the partitions of release 1.1: flat timing, scan shift,
# the four-state reset on the patched RTL and the ECO's netlist, the IR split from the ECO's
# sign-off run, pins, layers and channels
ECO_CHECKS := eco-checks-flat eco-checks-ports eco-checks-scan eco-checks-reset eco-checks-ir eco-checks-layout
eco_make = $(MAKE) --no-print-directory ECO_BUILD_ONLY=1 BUILD=$(ECO_FLOW) CHECKS=$(ECO)/checks \
  signoff_run_rfc_top=$(signoff_run_rfc_top_eco)

.PHONY: eco-checks $(ECO_CHECKS)
eco-checks: $(ECO_CHECKS)

eco-checks-flat eco-checks-ports eco-checks-scan eco-checks-reset eco-checks-ir eco-checks-layout: $(ECO_TOP)/final.odb \
  | $(addprefix $(ECO_FLOW)/,$(PARTITIONS))

eco-checks-flat:
	@$(eco_make) check-flat-timing

eco-checks-scan:
	@$(eco_make) check-scan-shift

eco-checks-reset:
	@$(eco_make) RTL_ALL="$(sort $(wildcard $(ECO_SRC)/rtl/*/*.sv))" check-reset

eco-checks-ir:
	@$(eco_make) IR_SPLIT_NAMES="--name rfc_top=rfc_top_eco" check-ir-split

# the slack at every bank port in all four contexts, against release 1.1's flat timing of make checks
eco-checks-ports: eco-checks-flat
	@python3 scripts/port_slack_change.py $(CHECKS)/flat_timing $(ECO)/checks/flat_timing

eco-checks-layout:
	@$(eco_make) check-pins check-layers check-channels

# hand-off of release 1.2: the ECO's top views beside the views of release 1.1's partitions, and the
# comparison of the delivered constraints with each level's own; the views are made anew, since the
# frozen rules take the ECO's database as it is
ECO_HANDOFF := $(ECO)/handoff
eco_handoff_make = $(eco_make) HANDOFF=$(ECO_HANDOFF) $(addprefix -o ,$(ECO_TOP)/final.odb $(ECO_TOP)/final.gds \
  $(foreach level,$(PARTITIONS),$(ECO_FLOW)/$(level)/final.odb $(ECO_FLOW)/$(level)/final.gds $(ECO_FLOW)/$(level)/views/$(level).lef))

.PHONY: eco-handoff eco-handoff-compare
eco-handoff: $(ECO_TOP)/final.gds | $(addprefix $(ECO_FLOW)/,$(PARTITIONS))
	@rm -rf $(ECO_HANDOFF) $(ECO_FLOW)/handoff-compare
	@$(eco_handoff_make) handoff

eco-handoff-compare: eco-handoff
	@$(eco_handoff_make) handoff-compare

# the derived change and the ECO script must each fail on a bad input: a proof that left a point
# undecided, a difference at an output rather than a register, and a list of registers that the
# script does not rewire
.PHONY: eco-cases
checks-cases: eco-cases
eco-cases: $(FROZEN_TOP)
	@mkdir -p $(CHECKS)/cases/eco/logs
	@for case in undecided output_point; do \
	  if python3 tools/derived_points.py tests/cases/eco/$$case.json $(CHECKS)/cases/eco/$$case.txt > $(CHECKS)/cases/eco/$$case.log 2>&1; \
	  then echo "the derived change passed tests/cases/eco/$$case.json"; exit 1; fi; cat $(CHECKS)/cases/eco/$$case.log; done
	@if $(call stage_env,rfc_top) LEVEL_DIR=$(CHECKS)/cases/eco FROZEN_DB=$(FROZEN_TOP) ECO_POINTS=tests/cases/eco/wrong_points.txt \
	  $(call layout,eco/layout.tcl,$(CHECKS)/cases/eco/layout.log); then echo "the ECO script took tests/cases/eco/wrong_points.txt"; exit 1; fi
	@grep -q "rewired registers .* derived change" $(CHECKS)/cases/eco/layout.log || { echo "the ECO script failed for another reason"; exit 1; }
	@if python3 scripts/port_slack_change.py tests/cases/eco tests/cases/eco > $(CHECKS)/cases/eco/ports.log 2>&1; then \
	  echo "the port slack comparison passed without port tables"; exit 1; fi
	@cat $(CHECKS)/cases/eco/ports.log
	@echo "the derived change and the ECO script fail on tests/cases/eco, as they must"

# release 1.2 is handed off with release 1.1's own views
handoff: eco-handoff
handoff-compare: eco-handoff-compare

endif

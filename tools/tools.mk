SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

THREADS ?= 4
CPUS ?=
PIN := $(if $(strip $(CPUS)),taskset -c $(CPUS))

# synthesis of one level: $(call synthesize,log)
synthesize = $(PIN) $(SYNTH) tools/synth.tcl > $(1) 2>&1

# the synthesis log's line on the clock it reached
synthesis_summary = grep -h "FLOW-040" $(1) || true

# a four-state simulation of one top: $(call simulate,top) FILES
simulate = $(PIN) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --top $(1)
simulate_gates = $(PIN) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --top $(1)

# tools that every flow step needs, for a check before CI starts
TOOLS := $(SYNTH) $(PNR) $(EQUIV) $(SIM)

# the router's own commands behind procs that the stages after the tree call
LAYOUT_HOOK := tools/layout.tcl

# one layout stage: $(call layout,script,log)
layout = LAYOUT_HOOK=$(LAYOUT_HOOK) $(PIN) $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1

# equivalence of a layout's netlist with the RTL: $(call prove,level netlist stages folder rtl..,log)
prove = $(PIN) tools/prove.sh $(1) > $(2) 2>&1

# the registers whose next state a changed RTL alters: the proof of the frozen netlist against it
# must end in a difference (exit 1), and its report names them: $(call derive_change,level netlist stages folder rtl..,log,list)
derive_change = $(PIN) tools/prove.sh $(1) > $(2) 2>&1; test $$? -eq 1 && python3 tools/derived_points.py $(word 4,$(1))/report.json $(3)

TOOL_VERSIONS := $(shell $(SYNTH) --version) | $(shell $(PNR) --version 2>&1 | head -1) | $(shell $(EQUIV) --version)

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(TOOLS)"

# Release 1.2 ECO: the update lock on the release 1.1 layout

ECO_DESIGN := $(DESIGN)_eco1
ECO_DIR := build/$(ECO_DESIGN)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/design.patch)
ECO_SOURCE_FILES := $(shell find rtl tb model -name '*.sv') design.json
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(DESIGN).synth.v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

.PHONY: eco-source eco-synth eco-compare eco-connect

# Patched copy of the sources
eco-source: $(ECO_SOURCE)/design.json
$(ECO_DIR)/source.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCE_FILES) scripts/eco_source.py
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha256
	python3 scripts/eco_source.py --out $(ECO_SOURCE) $(ECO_PATCHES)

# Synthesis of the patched RTL, with the release's script and constraints
eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_DIR)/synth/inputs.sha256: $(ECO_SOURCE)/design.json FORCE
	@mkdir -p $(ECO_DIR)/synth
	@$(STAMP) $@ $(ECO_RTL_FILES) $(SYNTH_SCRIPT) constraints/azulite_hle.common.sdc
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/inputs.sha256
	@rm -rf $(ECO_DIR)/synth/stages
	SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@grep -E "^synth:|FLOW-040" $(ECO_DIR)/synth/synth.log

# Registers that the patch changes
eco-compare: $(ECO_DIR)/compare/changed_registers.txt
include tools/eco.mk

# Spare cells connected on the release's final database
ECO_START := $(BUILD_DIR)/final/$(DESIGN).odb
eco-connect: $(ECO_DIR)/connect/$(DESIGN).odb
$(ECO_DIR)/connect/inputs.sha256: $(ECO_START) $(ECO_DIR)/compare/changed_registers.txt FORCE
	@$(STAMP) $@ $(ECO_START) $(ECO_DIR)/compare/changed_registers.txt eco/connect.tcl $(FLOW_COMMON)
$(ECO_DIR)/connect/$(DESIGN).odb: $(ECO_DIR)/connect/inputs.sha256
	ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(call LAYOUT_RUN,eco/connect.tcl,$(ECO_DIR)/connect/connect.log) > /dev/null \
	    || { grep "^connect:" $(ECO_DIR)/connect/connect.log | tail -5; exit 1; }
	@grep -E "^connect: (lock flop|[0-9]+ (changed|spare|select))" $(ECO_DIR)/connect/connect.log

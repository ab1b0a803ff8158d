# Azulite-HLE build

DESIGN := azulite_hle
BUILD_DIR := build/$(DESIGN)
KIT_DIR := build/kit
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export DESIGN BUILD_DIR KIT_DIR THREADS FLOW_HOME RTL_FILES

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAMP := flow/stamp.sh
SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).synth.v
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
KIT_FILES := $(KIT_DIR)/asap7_tech_m7.lef $(KIT_DIR)/make_tracks.tcl $(KIT_DIR)/setRC.tcl
PLACED_DEF := $(BUILD_DIR)/place/$(DESIGN).def

.PHONY: kit synth synth-units floorplan pdn scan place picture check-placed equivalence early flow-ci clean-flow FORCE

# Seven-layer kit
kit: $(KIT_DIR)/kit.done
$(KIT_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ flow/setup_kit.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/KLayout/asap7.lyt
$(KIT_DIR)/kit.done: $(KIT_DIR)/inputs.sha256
	tclsh flow/setup_kit.tcl $(KIT_DIR)
	@touch $@

# Synthesis
synth: $(SYNTH_NETLIST)
$(BUILD_DIR)/synth/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) constraints/azulite_hle.common.sdc
$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	@rm -rf $(BUILD_DIR)/synth/stages
	SYNTH_DIR=$(BUILD_DIR)/synth $(SYNTH_RUN) > $(BUILD_DIR)/synth/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }
	@grep -E "^synth:|FLOW-040" $(BUILD_DIR)/synth/synth.log

synth-units: $(UNIT_COUNTS)

# Layout stages, each from the database of the one before
floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb
$(BUILD_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(KIT_DIR)/kit.done FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(KIT_FILES) flow/floorplan.tcl $(FLOW_COMMON)
$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(call LAYOUT_RUN,flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log) > /dev/null
	@grep "^floorplan:" $(BUILD_DIR)/floorplan/floorplan.log

pdn: $(BUILD_DIR)/pdn/$(DESIGN).odb
$(BUILD_DIR)/pdn/inputs.sha256: $(BUILD_DIR)/floorplan/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/floorplan/$(DESIGN).odb flow/pdn.tcl $(FLOW_COMMON)
$(BUILD_DIR)/pdn/$(DESIGN).odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(call LAYOUT_RUN,flow/pdn.tcl,$(BUILD_DIR)/pdn/pdn.log) > /dev/null
	@grep "^pdn:" $(BUILD_DIR)/pdn/pdn.log

scan: $(BUILD_DIR)/scan/$(DESIGN).odb
$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/pdn/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/pdn/$(DESIGN).odb flow/scan.tcl $(FLOW_COMMON)
$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/scan/inputs.sha256
	$(call LAYOUT_RUN,flow/scan.tcl,$(BUILD_DIR)/scan/scan.log) > /dev/null
	@grep "^scan:" $(BUILD_DIR)/scan/scan.log

place: $(BUILD_DIR)/place/$(DESIGN).odb $(BUILD_DIR)/place/placed.png
$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/scan/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/scan/$(DESIGN).odb flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) constraints/azulite_hle.common.sdc
$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/place/inputs.sha256
	$(call LAYOUT_RUN,flow/place.tcl,$(BUILD_DIR)/place/place.log) > /dev/null
	@grep -E "^(place|stitch):" $(BUILD_DIR)/place/place.log
$(PLACED_DEF) $(EQ_NETLIST): $(BUILD_DIR)/place/$(DESIGN).odb

# Layout picture
picture: $(BUILD_DIR)/place/placed.png
$(BUILD_DIR)/place/placed.png: $(BUILD_DIR)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
	@echo "picture: $@"

# Checks for continuous integration
check-placed: $(BUILD_DIR)/place/$(DESIGN).odb
	$(call LAYOUT_RUN,flow/check_placed.tcl,$(BUILD_DIR)/place/check.log) > /dev/null || { grep "^check:" $(BUILD_DIR)/place/check.log; exit 1; }
	@grep "^check:" $(BUILD_DIR)/place/check.log

equivalence: $(EQ_DIR)/result

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

flow-ci: place check-placed equivalence early

# Remove this flow's build folders
clean-flow:
	rm -rf $(KIT_DIR) $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/scan $(BUILD_DIR)/place $(EQ_DIR)

FORCE:

# Project checks
include scripts/checks.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

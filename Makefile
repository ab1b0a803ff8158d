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
EXTRACTION_FILES := flow/extraction.tcl flow/extract_routed.tcl scripts/check_annotation.py

.PHONY: kit synth synth-units floorplan pdn scan place picture check-placed equivalence early flow-ci \
    cts route eco final views flow signoff clean-flow readme-picture FORCE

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
	@$(STAMP) $@ $(SYNTH_NETLIST) $(KIT_FILES) flow/floorplan.tcl flow/pins.tcl flow/pin_plan.tcl $(FLOW_COMMON)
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
	@$(STAMP) $@ $(BUILD_DIR)/scan/$(DESIGN).odb flow/place.tcl flow/stitch.tcl flow/spares.tcl $(FLOW_COMMON) constraints/azulite_hle.common.sdc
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

# Stages after placement, on both corners
STAGE_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/reports.tcl constraints/azulite_hle.common.sdc
FINAL_DIR := $(BUILD_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

cts: $(BUILD_DIR)/cts/$(DESIGN).odb
$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/place/$(DESIGN).odb flow/cts.tcl flow/restitch.tcl $(STAGE_COMMON)
$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/cts/inputs.sha256
	$(call LAYOUT_RUN,flow/cts.tcl,$(BUILD_DIR)/cts/cts.log) > /dev/null
	@grep -E "^(cts|restitch):" $(BUILD_DIR)/cts/cts.log | grep -v " fed from "

route: $(BUILD_DIR)/route/$(DESIGN).odb $(BUILD_DIR)/route/congestion.png
$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/cts/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/cts/$(DESIGN).odb flow/route.tcl $(EXTRACTION_FILES) $(STAGE_COMMON)
$(BUILD_DIR)/route/$(DESIGN).odb: $(BUILD_DIR)/route/inputs.sha256
	$(call LAYOUT_RUN,flow/route.tcl,$(BUILD_DIR)/route/route.log) > /dev/null
	@grep -E "^route:" $(BUILD_DIR)/route/route.log
$(BUILD_DIR)/route/congestion.png: $(BUILD_DIR)/route/$(DESIGN).odb flow/congestion.tcl
	PICTURE_DEF=$(BUILD_DIR)/route/$(DESIGN).global.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/congestion.tcl > $(BUILD_DIR)/route/congestion.log 2>&1
	@echo "picture: $@"

eco: $(BUILD_DIR)/eco/$(DESIGN).odb
$(BUILD_DIR)/eco/inputs.sha256: $(BUILD_DIR)/route/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/route/$(DESIGN).odb flow/eco.tcl flow/eco_hold.tcl $(EXTRACTION_FILES) $(STAGE_COMMON)
$(BUILD_DIR)/eco/$(DESIGN).odb: $(BUILD_DIR)/eco/inputs.sha256
	$(call LAYOUT_RUN,flow/eco.tcl,$(BUILD_DIR)/eco/eco.log) > /dev/null
	@grep -E "^eco:" $(BUILD_DIR)/eco/eco.log

final: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_GDS) $(FINAL_DIR)/final.png
$(FINAL_DIR)/inputs.sha256: $(BUILD_DIR)/eco/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/eco/$(DESIGN).odb flow/final.tcl $(EXTRACTION_FILES) $(STAGE_COMMON)
$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.sha256
	$(call LAYOUT_RUN,flow/final.tcl,$(FINAL_DIR)/final.log) > /dev/null
	@grep -E "^(final|func):" $(FINAL_DIR)/final.log
$(FINAL_DEF): $(FINAL_DIR)/$(DESIGN).odb

# Stream the layout with the cells' own GDS and the seven-layer map
# The memories have no GDS in the kit and stay empty. GDS layers 75 to 95 are V7, M8, V8, M9 and V9.
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py $(KIT_DIR)/kit.done
	$(call GDS_STREAM,$@,$(FINAL_DIR)/gds.log)
	@grep "^gds:" $(FINAL_DIR)/gds.log

$(FINAL_DIR)/final.png: $(FINAL_DIR)/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@echo "picture: $@"

# Small picture of the routed layout for the README, committed with this rule as its generator
# README_PICTURE_DEF and README_PICTURE draw another routed layout into another file, leaving doc/ as it is.
README_PICTURE_DEF ?= $(FINAL_DEF)
README_PICTURE ?= doc/layout.png
readme-picture: $(README_PICTURE)
$(README_PICTURE): $(README_PICTURE_DEF) flow/picture.tcl flow/settings.tcl
	@mkdir -p $(BUILD_DIR)
	PICTURE_DEF=$(README_PICTURE_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/readme_picture.log 2>&1 || { tail -5 $(BUILD_DIR)/readme_picture.log; exit 1; }
	@grep "^picture:" $(BUILD_DIR)/readme_picture.log

# Small picture of the routed layout with the memories filled and named, committed with this rule as its generator
.PHONY: memory-picture
memory-picture: doc/memories.png
doc/memories.png: $(FINAL_DEF) scripts/memory_picture.py flow/settings.tcl $(KIT_DIR)/kit.done
	python3 scripts/memory_picture.py --def $(FINAL_DEF) --settings flow/settings.tcl --out $@ \
	    --lef $(KIT_DIR)/asap7_tech_m7.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# Hand-off views
include flow/handoff.mk

# Everything to GDS and views
flow: final views $(BUILD_DIR)/route/congestion.png

# Full rebuild from a clean tree, then sign-off and the project's own checks
# Sign-off runs one at a time on this machine. SIGNOFF_ARGS=--record renews the recorded figures in
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	@mkdir -p build
	@date +%s > build/signoff_start
	$(MAKE) clean-flow
	$(MAKE) flow
	@date +%s > build/signoff_flow
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	date +%s > build/signoff_command; \
	$(MAKE) -k checks scan-sim xcheck throughput check-views fail-views-corner fail-handoff-corner fail-views-internal \
	    hold-classes clock-gates memory-leads pointer-paths mutant-proof annotation-routed remainder || status=1; \
	$(MAKE) -j6 correlation || status=1; \
	start=$$(cat build/signoff_start); flow=$$(cat build/signoff_flow); command=$$(cat build/signoff_command); end=$$(date +%s); \
	awk -v a=$$start -v b=$$flow -v c=$$command -v d=$$end 'BEGIN { printf "signoff: %.1f min in all, flow %.1f, sign-off command %.1f, own checks %.1f\n", \
	    (d - a) / 60, (b - a) / 60, (c - b) / 60, (d - c) / 60 }'; \
	exit $$status

# Remove this flow's build folders
clean-flow:
	rm -rf $(KIT_DIR) $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/scan $(BUILD_DIR)/place $(EQ_DIR) \
	    $(BUILD_DIR)/cts $(BUILD_DIR)/route $(BUILD_DIR)/eco $(FINAL_DIR) $(VIEW_DIR)

FORCE:

# Project checks
include scripts/checks.mk

# Protocol models, run outside continuous integration
.PHONY: model
model:
	bash model/murphi/run_models.sh

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

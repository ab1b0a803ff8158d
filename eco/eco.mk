# Release 1.2 ECO: the update lock on the release 1.1 layout

ECO_DESIGN := $(DESIGN)_eco1
ECO_DIR := build/$(ECO_DESIGN)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/design.patch)
ECO_SOURCE_FILES := $(shell find rtl tb model -name '*.sv') design.json
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(DESIGN).synth.v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

.PHONY: eco-route-fail eco-masks-fail
.PHONY: eco-paths eco-picture
.PHONY: clean-eco eco-source eco-synth eco-compare eco-connect eco-route eco-final eco-views eco-flow eco-checks eco-targets \
    eco-checks-fail eco-fail-spare-chained eco-fail-spare-resized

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
ECO_START := build/$(DESIGN)/final/$(DESIGN).odb
eco-connect: $(ECO_DIR)/connect/$(DESIGN).odb
$(ECO_DIR)/connect/inputs.sha256: $(ECO_START) $(ECO_DIR)/compare/changed_registers.txt FORCE
	@$(STAMP) $@ $(ECO_START) $(ECO_DIR)/compare/changed_registers.txt eco/connect.tcl $(FLOW_COMMON)
$(ECO_DIR)/connect/$(DESIGN).odb: $(ECO_DIR)/connect/inputs.sha256
	ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(call LAYOUT_RUN,eco/connect.tcl,$(ECO_DIR)/connect/connect.log) > /dev/null \
	    || { grep "^connect:" $(ECO_DIR)/connect/connect.log | tail -5; exit 1; }
	@grep -E "^connect: (lock flop|[0-9]+ (changed|spare|select))" $(ECO_DIR)/connect/connect.log

# Connected netlist proved equal to the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/eqcheck/result

# Touched nets routed with every other wire held, once the connected netlist is proved
eco-route: $(ECO_DIR)/eco/$(DESIGN).odb
$(ECO_DIR)/eco/inputs.sha256: $(ECO_DIR)/connect/$(DESIGN).odb $(ECO_DIR)/eqcheck/result FORCE
	@$(STAMP) $@ $(ECO_DIR)/connect/$(DESIGN).odb $(ECO_DIR)/connect/touched_nets.txt eco/route.tcl $(STAGE_COMMON)
$(ECO_DIR)/eco/$(DESIGN).odb: $(ECO_DIR)/eco/inputs.sha256
	@$(CHECK_RUN) eco-route $(ECO_DIR)/eco/route.log env ECO_DB=$(ECO_DIR)/connect/$(DESIGN).odb \
	    ECO_NETS=$(ECO_DIR)/connect/touched_nets.txt ECO_OUT=$(ECO_DIR)/eco \
	    $(call LAYOUT_RUN,eco/route.tcl,$(ECO_DIR)/eco/route.log) || { rm -f $@; exit 1; }

# Final database, netlists and parasitics, by the release's own final stage
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds
eco-final: $(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_FINAL_GDS) $(ECO_FINAL_DIR)/masks.txt
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_DIR)/eco/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(ECO_DIR)/eco/$(DESIGN).odb flow/final.tcl $(STAGE_COMMON)
$(ECO_FINAL_DIR)/$(DESIGN).odb: $(ECO_FINAL_DIR)/inputs.sha256
	BUILD_DIR=$(ECO_DIR) $(call LAYOUT_RUN,flow/final.tcl,$(ECO_FINAL_DIR)/final.log) > /dev/null
	@grep -E "^(final|func):" $(ECO_FINAL_DIR)/final.log
$(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/$(DESIGN).v $(ECO_FINAL_DIR)/$(DESIGN).pg.v: $(ECO_FINAL_DIR)/$(DESIGN).odb
$(ECO_FINAL_DIR)/$(DESIGN).slow.spef $(ECO_FINAL_DIR)/$(DESIGN).typical.spef $(ECO_FINAL_DIR)/$(DESIGN).fast.spef: $(ECO_FINAL_DIR)/$(DESIGN).odb

# Stream the ECO's layout as the release's is streamed
$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/gds.py $(KIT_DIR)/kit.done
	$(call ECO_GDS_STREAM,$@,$(ECO_FINAL_DIR)/gds.log,$(ECO_FINAL_DEF))
	@grep "^gds:" $(ECO_FINAL_DIR)/gds.log
ECO_GDS_STREAM = klayout -zz -r flow/gds.py -rd def_file=$(3) -rd gds_out=$(1) -rd tech_file=$(KIT_DIR)/asap7_m7.lyt \
    -rd lef_files="$(abspath $(KIT_DIR)/asap7_tech_m7.lef) $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)" \
    -rd cell_gds="$(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
    -rd allow_empty='fake.*' -rd top_layers="75 80 85 90 95" > $(2) 2>&1 || { tail -5 $(2); rm -f $(1); exit 1; }

# Masks that differ from the release, layer by layer: only metal and via layers may
ECO_COMPARE_GDS = klayout -zz -r eco/compare_gds.py -rd first=$(1) -rd second=$(2) -rd tech_file=$(KIT_DIR)/asap7_m7.lyt
$(ECO_FINAL_DIR)/masks.txt: $(FINAL_GDS) $(ECO_FINAL_GDS) eco/compare_gds.py
	@$(CHECK_RUN) eco-masks $@.run $(call ECO_COMPARE_GDS,$(FINAL_GDS),$(ECO_FINAL_GDS))
	@mv $@.run.out $@

# Hand-off views of the ECO, by the release's rules in a make of their own
eco-views: $(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) FINAL_DEF=$(ECO_FINAL_DEF) handoff \
	    -o $(ECO_FINAL_DIR)/$(DESIGN).odb -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_GDS)

eco-flow: eco-final eco-views

# Project checks on the ECO's layout
# The checks expect the spares that the ECO connected, from its own spare list, and read the release's
# placed database only where a check names the placement stage.
# The release's flow rules stay out of the ECO's folder: its layout files are marked as made.
ECO_CHECK_ARGS = BUILD_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks PLACED_DB=$(PLACED_DB) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
    $(foreach file,$(ECO_DIR)/eco/$(DESIGN).odb $(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(PLACED_DB),-o $(file))
ECO_CHAINED_SPARES = $$(awk '$$2 == "flop" {print $$3}' $(ECO_DIR)/connect/spares_used.txt)
eco-checks: $(ECO_FINAL_DIR)/$(DESIGN).odb eco-targets
	LIMITS_SPARES=$(ECO_DIR)/connect/spares_expected.txt $(MAKE) --no-print-directory -k $(ECO_CHECK_ARGS) \
	    checks scan-sim hold-classes memory-leads check-views fail-views-corner
	$(MAKE) --no-print-directory $(ECO_CHECK_ARGS) CHECKS_DIR=$(ECO_DIR)/checks/routed SYNTH_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
	    RTL_FILES="$(ECO_RTL_FILES)" xcheck

eco-targets: $(ECO_FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(ECO_DIR)/checks/targets
	@BUILD_DIR=$(ECO_DIR) TARGETS_DB=$< TARGETS_NETLIST=$(ECO_SYNTH_NETLIST) TARGETS_CHAINED_SPARES="$(ECO_CHAINED_SPARES)" \
	    $(CHECK_RUN) check-targets $(ECO_DIR)/checks/targets/check.log $(call LAYOUT_RUN,scripts/check_targets.tcl,$(ECO_DIR)/checks/targets/check.log)

# Spare checks of the ECO build on bad copies of its layout
ECO_BAD_DIR := $(ECO_DIR)/checks/bad
$(ECO_BAD_DIR)/%.odb: $(ECO_FINAL_DIR)/$(DESIGN).odb scripts/bad_layouts.tcl scripts/scan_trace.tcl
	@mkdir -p $(ECO_BAD_DIR)
	BUILD_DIR=$(ECO_DIR) BAD_SOURCE=$< BAD_CASE=$* BAD_DB=$@ $(call LAYOUT_RUN,scripts/bad_layouts.tcl,$(ECO_BAD_DIR)/$*.log) > /dev/null

eco-checks-fail: eco-fail-spare-chained eco-fail-spare-resized eco-route-fail eco-masks-fail

# Route with the first touched net left off the list, which must leave opens or shorts
eco-route-fail: $(ECO_DIR)/eco/$(DESIGN).odb
	@mkdir -p $(ECO_BAD_DIR)/route
	@grep -v '^#' $(ECO_DIR)/connect/touched_nets.txt | tail -n +2 > $(ECO_BAD_DIR)/route/touched_nets.txt
	@$(CHECK_RUN) --expect-fail '^route: ERROR .*(routing violations|wiring faults)' $@ $(ECO_BAD_DIR)/route/route.log \
	    env ECO_DB=$(ECO_DIR)/connect/$(DESIGN).odb ECO_NETS=$(ECO_BAD_DIR)/route/touched_nets.txt ECO_OUT=$(ECO_BAD_DIR)/route \
	    $(call LAYOUT_RUN,eco/route.tcl,$(ECO_BAD_DIR)/route/route.log)

# Compare the release's stream with a copy in which one inverter is moved by a site
eco-masks-fail: $(FINAL_GDS)
	@mkdir -p $(ECO_BAD_DIR)
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    inst = next(i for i in layout.top_cell().each_inst() if i.cell.name.startswith('INVx1')); \
	    inst.transform(db.Trans(db.Vector(54, 0))); layout.write(sys.argv[2])" $< $(ECO_BAD_DIR)/moved.gds
	@$(CHECK_RUN) --expect-fail '^compare: ERROR base layers differ' $@ $(ECO_BAD_DIR)/masks.log \
	    $(call ECO_COMPARE_GDS,$<,$(ECO_BAD_DIR)/moved.gds)

eco-fail-spare-chained: $(ECO_BAD_DIR)/spare_chained.odb
	@BUILD_DIR=$(ECO_DIR) TARGETS_DB=$< TARGETS_NETLIST=$(ECO_SYNTH_NETLIST) TARGETS_CHAINED_SPARES="$(ECO_CHAINED_SPARES)" \
	    $(CHECK_RUN) --expect-fail '^check: spare_flops_chained 1 0 FAIL' $@ $(ECO_BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(ECO_BAD_DIR)/$@.log)

eco-fail-spare-resized: $(ECO_BAD_DIR)/spare_resized.odb
	@BUILD_DIR=$(ECO_DIR) LIMITS_DB=$< LIMITS_STAGE=routed LIMITS_LOG=$(ECO_BAD_DIR)/$@.log \
	    LIMITS_SPARES=$(ECO_DIR)/connect/spares_expected.txt \
	    $(CHECK_RUN) --expect-fail '^check: spare_cells_changed 1 0 FAIL' $@ $(ECO_BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_limits.tcl,$(ECO_BAD_DIR)/$@.log)

# Remove the ECO's build folder
clean-eco:
	rm -rf $(ECO_DIR)

# Paths through the ECO's spares, each mode and corner in a session of its own
eco-paths: $(ECO_FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(ECO_DIR)/paths
	@for mode in func shift; do for corner in SS FF; do \
	    ECO_DIR=$(ECO_DIR) PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	        $(call LAYOUT_RUN,eco/paths.tcl,$(ECO_DIR)/paths/$${mode}_$$corner.log) > /dev/null || { tail -3 $(ECO_DIR)/paths/$${mode}_$$corner.log; exit 1; }; \
	    grep "^paths: $$mode" $(ECO_DIR)/paths/$${mode}_$$corner.log; \
	done; done

# Picture of the ECO's spares and nets, committed with this rule as its generator
eco-picture: doc/eco_spares.png
doc/eco_spares.png: $(ECO_FINAL_DEF) eco/picture.py $(ECO_DIR)/connect/spares_used.txt $(KIT_DIR)/kit.done
	python3 eco/picture.py --def $(ECO_FINAL_DEF) --spares $(ECO_DIR)/connect/spares_used.txt \
	    --nets $(ECO_DIR)/connect/touched_nets.txt --registers $(ECO_DIR)/compare/changed_registers.txt --out $@ \
	    --lef $(KIT_DIR)/asap7_tech_m7.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

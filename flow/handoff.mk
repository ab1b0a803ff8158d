# Azulite-HLE hand-off views

VIEW_CORNERS := slow typical fast
VIEW_MODES := common func shift
VIEW_DIR := $(BUILD_DIR)/views
VIEW_WORK = $(VIEW_DIR)/work
VIEW_GDS = $(VIEW_DIR)/$(DESIGN).gds
VIEW_LEF = $(VIEW_DIR)/$(DESIGN).lef
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN).$(corner).spef)
VIEW_NETLISTS = $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).pg.v
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN).$(mode).sdc)
VIEW_RUN = VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) VIEW=$(1) $(call LAYOUT_RUN,flow/views.tcl,$(VIEW_WORK)/$(1).log) > /dev/null \
    || { grep "^views:" $(VIEW_WORK)/$(1).log; exit 1; }

.PHONY: handoff views check-views fail-views-corner

handoff: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEF) $(VIEW_NETLISTS) $(VIEW_SDC)
	@echo "handoff: every view is in $(VIEW_DIR)"
views: handoff

# Files that the final stage writes beside its database
$(FINAL_DIR)/$(DESIGN).slow.spef $(FINAL_DIR)/$(DESIGN).typical.spef $(FINAL_DIR)/$(DESIGN).fast.spef \
$(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).pg.v: $(FINAL_DIR)/$(DESIGN).odb

# Stream the layout with the cells' own GDS and the seven-layer map: $(call GDS_STREAM,gds,log)
# The memories have no GDS in the kit and stay empty cells of their own names. GDS layers 75 to 95 are
# V7, M8, V8, M9 and V9.
GDS_STREAM = klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_out=$(1) -rd tech_file=$(KIT_DIR)/asap7_m7.lyt \
    -rd lef_files="$(abspath $(KIT_DIR)/asap7_tech_m7.lef) $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)" \
    -rd cell_gds="$(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
    -rd allow_empty='fake.*' -rd top_layers="75 80 85 90 95" > $(2) 2>&1 || { tail -5 $(2); rm -f $(1); exit 1; }

$(VIEW_GDS): $(FINAL_DEF) flow/gds.py $(KIT_DIR)/kit.done
	@mkdir -p $(VIEW_WORK)
	$(call GDS_STREAM,$@,$(VIEW_WORK)/gds.log)
	@grep "^gds:" $(VIEW_WORK)/gds.log

# Abstract with the supply pins at the feed points of the sign-off configuration
$(VIEW_LEF): $(FINAL_DIR)/$(DESIGN).odb flow/views.tcl flow/settings.tcl signoff/$(DESIGN).toml
	@mkdir -p $(VIEW_WORK)
	$(call VIEW_RUN,abstract)
	@grep "^views:" $(VIEW_WORK)/abstract.log

# Timing model of one corner, in a session of its own
$(VIEW_DIR)/$(DESIGN)_%.lib: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).%.spef flow/views.tcl flow/settings.tcl \
    constraints/azulite_hle.common.sdc
	@mkdir -p $(VIEW_WORK)
	$(call VIEW_RUN,$*)
	@grep "^views:" $(VIEW_WORK)/$*.log

# Netlists, parasitics and constraints as the final stage and the repository hold them
$(VIEW_SPEF) $(VIEW_NETLISTS): $(VIEW_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(VIEW_DIR)
	cp $< $@
$(VIEW_DIR)/$(DESIGN).%.sdc: constraints/azulite_hle.%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Views against the block, as the chip will time them
# Each corner is timed twice, the block from its netlist and parasitics and a top around the abstract and
# the timing model, each in a session of its own, and the figures are then compared.
VIEW_CHECK = $(VIEW_WORK)/check
VIEW_CHECK_ENV = VIEWS_STEP=$(1) VIEWS_CORNERS="$(2)" VIEWS_DIR=$(VIEW_DIR) VIEWS_OUT=$(3)
VIEW_CHECK_RUN = $(call LAYOUT_RUN,scripts/check_views.tcl,$(1))
VIEW_CHECK_INPUTS = scripts/check_views.tcl $(VIEW_DIR)/$(DESIGN).func.sdc $(VIEW_DIR)/$(DESIGN).common.sdc

$(VIEW_CHECK)/block_%.txt: $(VIEW_NETLISTS) $(VIEW_DIR)/$(DESIGN).%.spef $(VIEW_CHECK_INPUTS)
	@mkdir -p $(VIEW_CHECK)
	@$(call VIEW_CHECK_ENV,block,$*,$@) $(CHECK_RUN) check-views-block $@.log $(call VIEW_CHECK_RUN,$@.log)
$(VIEW_CHECK)/model_%.txt: $(VIEW_LEF) $(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_CHECK_INPUTS)
	@mkdir -p $(VIEW_CHECK)
	@$(call VIEW_CHECK_ENV,model,$*,$@) $(CHECK_RUN) check-views-model $@.log $(call VIEW_CHECK_RUN,$@.log)

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block_$(corner).txt $(VIEW_CHECK)/model_$(corner).txt)
	@$(call VIEW_CHECK_ENV,compare,$(VIEW_CORNERS),$(VIEW_CHECK)) $(CHECK_RUN) check-views $(VIEW_CHECK)/compare.log \
	    $(call VIEW_CHECK_RUN,$(VIEW_CHECK)/compare.log)

# The fast corner's model against the slow block must fail
VIEW_BAD = $(VIEW_WORK)/bad
fail-views-corner: $(VIEW_CHECK)/block_slow.txt $(VIEW_LEF) $(VIEW_DIR)/$(DESIGN)_fast.lib
	@mkdir -p $(VIEW_BAD)
	@cp $(VIEW_CHECK)/block_slow.txt $(VIEW_BAD)/block_slow.txt
	@$(call VIEW_CHECK_ENV,model,slow,$(VIEW_BAD)/model_slow.txt) VIEWS_MODEL=$(VIEW_DIR)/$(DESIGN)_fast.lib \
	    $(CHECK_RUN) check-views-model $(VIEW_BAD)/model_slow.txt.log $(call VIEW_CHECK_RUN,$(VIEW_BAD)/model_slow.txt.log)
	@$(call VIEW_CHECK_ENV,compare,slow,$(VIEW_BAD)) $(CHECK_RUN) --expect-fail '^check: views_slow_[a-z_]+ [0-9.]+ 5 FAIL' \
	    $@ $(VIEW_BAD)/compare.log $(call VIEW_CHECK_RUN,$(VIEW_BAD)/compare.log)

# Azulite-HLE hand-off views

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_DIR := $(BUILD_DIR)/views
VIEW_WORK = $(VIEW_DIR)/work
VIEW_GDS = $(VIEW_DIR)/$(DESIGN).gds
VIEW_LEF = $(VIEW_DIR)/$(DESIGN).lef
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN).$(corner).spef)
VIEW_NETLISTS = $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).pg.v
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN).$(mode).$(corner).sdc \
    $(VIEW_DIR)/$(DESIGN).$(mode).$(corner).internal.sdc))
VIEW_RUN = VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) VIEW=$(1) $(call LAYOUT_RUN,flow/views.tcl,$(VIEW_WORK)/$(1).log) > /dev/null \
    || { grep "^views:" $(VIEW_WORK)/$(1).log; exit 1; }

.PHONY: handoff views check-views fail-views-corner fail-handoff-corner fail-views-internal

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

# Netlists and parasitics as the final stage holds them
$(VIEW_SPEF) $(VIEW_NETLISTS): $(VIEW_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Constraints of one mode and corner with the mean arrivals folded in, and the block's internal ones,
# in a session of their own
# The stem is MODE.CORNER.
VIEW_STEM_MODE = $(word 1,$(subst ., ,$*))
VIEW_STEM_CORNER = $(word 2,$(subst ., ,$*))
$(VIEW_DIR)/$(DESIGN).%.internal.sdc $(VIEW_DIR)/$(DESIGN).%.sdc: $(FINAL_DIR)/$(DESIGN).odb \
    $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN).$(corner).spef) flow/handoff_sdc.tcl flow/settings.tcl \
    $(wildcard constraints/azulite_hle.*.sdc)
	@mkdir -p $(VIEW_WORK)
	HANDOFF_MODE=$(VIEW_STEM_MODE) HANDOFF_CORNER=$(VIEW_STEM_CORNER) HANDOFF_DIR=$(VIEW_DIR) \
	    $(call LAYOUT_RUN,flow/handoff_sdc.tcl,$(VIEW_WORK)/sdc_$*.log) > /dev/null \
	    || { grep "^handoff:" $(VIEW_WORK)/sdc_$*.log; exit 1; }
	@grep "^handoff:" $(VIEW_WORK)/sdc_$*.log

# Views against the block, as the chip will time them
# Each corner and mode is timed on the block's netlist and parasitics twice, with the project's
# constraints and with the hand-off file, and at each corner a top around the abstract and the timing
# model is timed with the functional hand-off file. Every timing has a session of its own, and the
# figures are then compared.
VIEW_CHECK = $(VIEW_WORK)/check
VIEW_CHECK_ENV = VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_SDC="$(4)" VIEWS_DIR=$(VIEW_DIR) VIEWS_OUT=$(5)
VIEW_COMPARE_ENV = VIEWS_STEP=compare VIEWS_CORNERS="$(1)" VIEWS_MODES="$(2)" VIEWS_MODEL_CORNERS="$(3)" \
    VIEWS_DIR=$(VIEW_DIR) VIEWS_OUT=$(4)
VIEW_CHECK_RUN = $(call LAYOUT_RUN,scripts/check_views.tcl,$(1))
VIEW_HANDOFF_SDC = $(VIEW_DIR)/$(DESIGN).$(1).$(2).sdc $(VIEW_DIR)/$(DESIGN).$(1).$(2).internal.sdc

$(VIEW_CHECK)/project_%.txt: $(VIEW_NETLISTS) $(VIEW_SPEF) scripts/check_views.tcl $(wildcard constraints/azulite_hle.*.sdc)
	@mkdir -p $(VIEW_CHECK)
	@$(call VIEW_CHECK_ENV,project,$(VIEW_STEM_CORNER),$(VIEW_STEM_MODE),constraints/azulite_hle.$(VIEW_STEM_MODE).sdc,$@) \
	    $(CHECK_RUN) check-views-project $@.log $(call VIEW_CHECK_RUN,$@.log)
$(VIEW_CHECK)/handoff_%.txt: $(VIEW_NETLISTS) $(VIEW_SPEF) scripts/check_views.tcl $(VIEW_SDC)
	@mkdir -p $(VIEW_CHECK)
	@$(call VIEW_CHECK_ENV,handoff,$(VIEW_STEM_CORNER),$(VIEW_STEM_MODE),$(call VIEW_HANDOFF_SDC,$(VIEW_STEM_MODE),$(VIEW_STEM_CORNER)),$@) \
	    $(CHECK_RUN) check-views-handoff $@.log $(call VIEW_CHECK_RUN,$@.log)
$(VIEW_CHECK)/model_%.txt: $(VIEW_LEF) $(VIEW_DIR)/$(DESIGN)_%.lib scripts/check_views.tcl $(VIEW_SDC)
	@mkdir -p $(VIEW_CHECK)
	@$(call VIEW_CHECK_ENV,model,$*,func,$(VIEW_DIR)/$(DESIGN).func.$*.sdc,$@) \
	    $(CHECK_RUN) check-views-model $@.log $(call VIEW_CHECK_RUN,$@.log)

VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode).$(corner)))
check-views: $(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/project_$(case).txt $(VIEW_CHECK)/handoff_$(case).txt) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/model_$(corner).txt)
	@$(call VIEW_COMPARE_ENV,$(VIEW_CORNERS),$(VIEW_MODES),$(VIEW_CORNERS),$(VIEW_CHECK)) \
	    $(CHECK_RUN) check-views $(VIEW_CHECK)/compare.log $(call VIEW_CHECK_RUN,$(VIEW_CHECK)/compare.log)

# The fast corner's model against the slow block must fail
VIEW_BAD = $(VIEW_WORK)/bad
fail-views-corner: $(VIEW_CHECK)/handoff_func.slow.txt $(VIEW_LEF) $(VIEW_DIR)/$(DESIGN)_fast.lib
	@mkdir -p $(VIEW_BAD)/model_corner
	@cp $(VIEW_CHECK)/handoff_func.slow.txt $(VIEW_BAD)/model_corner/
	@$(call VIEW_CHECK_ENV,model,slow,func,$(VIEW_DIR)/$(DESIGN).func.slow.sdc,$(VIEW_BAD)/model_corner/model_slow.txt) \
	    VIEWS_MODEL=$(VIEW_DIR)/$(DESIGN)_fast.lib $(CHECK_RUN) check-views-model $(VIEW_BAD)/model_corner/model_slow.txt.log \
	    $(call VIEW_CHECK_RUN,$(VIEW_BAD)/model_corner/model_slow.txt.log)
	@$(call VIEW_COMPARE_ENV,slow,,slow,$(VIEW_BAD)/model_corner) $(CHECK_RUN) --expect-fail '^check: views_slow_[a-z_]+ [0-9.]+ 5 FAIL' \
	    $@ $(VIEW_BAD)/model_corner/compare.log $(call VIEW_CHECK_RUN,$(VIEW_BAD)/model_corner/compare.log)

# The slow corner's hand-off file on the fast block must fail against the project's constraints
fail-handoff-corner: $(VIEW_CHECK)/project_func.fast.txt $(call VIEW_HANDOFF_SDC,func,slow)
	@mkdir -p $(VIEW_BAD)/handoff_corner
	@cp $(VIEW_CHECK)/project_func.fast.txt $(VIEW_BAD)/handoff_corner/
	@$(call VIEW_CHECK_ENV,handoff,fast,func,$(call VIEW_HANDOFF_SDC,func,slow),$(VIEW_BAD)/handoff_corner/handoff_func.fast.txt) \
	    $(CHECK_RUN) check-views-handoff $(VIEW_BAD)/handoff_corner/handoff_func.fast.txt.log \
	    $(call VIEW_CHECK_RUN,$(VIEW_BAD)/handoff_corner/handoff_func.fast.txt.log)
	@$(call VIEW_COMPARE_ENV,fast,func,,$(VIEW_BAD)/handoff_corner) \
	    $(CHECK_RUN) --expect-fail '^check: handoff_fast_func_[a-z_]+ [0-9.]+ 1 FAIL' \
	    $@ $(VIEW_BAD)/handoff_corner/compare.log $(call VIEW_CHECK_RUN,$(VIEW_BAD)/handoff_corner/compare.log)

# The model read with the block's internal constraints must fail on the cells that it doesn't have
fail-views-internal: $(VIEW_LEF) $(VIEW_DIR)/$(DESIGN)_slow.lib $(call VIEW_HANDOFF_SDC,func,slow)
	@mkdir -p $(VIEW_BAD)/internal
	@$(call VIEW_CHECK_ENV,model,slow,func,$(call VIEW_HANDOFF_SDC,func,slow),$(VIEW_BAD)/internal/model_slow.txt) \
	    $(CHECK_RUN) --expect-fail '^check: views_slow_model_unmatched [1-9][0-9]* 0 FAIL' \
	    $@ $(VIEW_BAD)/internal/model_slow.txt.log $(call VIEW_CHECK_RUN,$(VIEW_BAD)/internal/model_slow.txt.log)

# Hand-off files in the sign-off's timer
# OpenROAD times each mode and corner twice, with the project's constraints and with the hand-off files,
# each in a session of its own, and the slacks are compared by port group. The two readings differ at
# the outputs, so the differences are printed and not judged. TIMER_VIEW_DIR and TIMER_KIT_DIR can name
# the views and kit of another build, which are only read.
TIMER := openroad
TIMER_VIEW_DIR ?= $(VIEW_DIR)
TIMER_KIT_DIR ?= $(KIT_DIR)
TIMER_WORK := $(BUILD_DIR)/handoff_timer
TIMER_INPUTS = $(TIMER_VIEW_DIR)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(TIMER_VIEW_DIR)/$(DESIGN).$(corner).spef) \
    $(TIMER_KIT_DIR)/kit.done scripts/handoff_timer.tcl
TIMER_ENV = TIMER_STEP=$(1) TIMER_MODE=$(2) TIMER_CORNER=$(3) TIMER_SDC="$(4)" TIMER_OUT=$(5) \
    TIMER_VIEW_DIR=$(TIMER_VIEW_DIR) TIMER_KIT_DIR=$(TIMER_KIT_DIR)
TIMER_RUN = $(TIMER) -no_init -exit -threads $(THREADS) scripts/handoff_timer.tcl
TIMER_HANDOFF_SDC = $(TIMER_VIEW_DIR)/$(DESIGN).$(1).sdc $(TIMER_VIEW_DIR)/$(DESIGN).$(1).internal.sdc

.PHONY: handoff-timer fail-handoff-timer

$(TIMER_WORK)/project_%.txt: $(TIMER_INPUTS) $(wildcard constraints/azulite_hle.*.sdc)
	@mkdir -p $(TIMER_WORK)
	@$(call TIMER_ENV,project,$(VIEW_STEM_MODE),$(VIEW_STEM_CORNER),constraints/$(DESIGN).$(VIEW_STEM_MODE).sdc,$@) \
	    $(CHECK_RUN) handoff-timer $@.log $(TIMER_RUN)
$(TIMER_WORK)/handoff_%.txt: $(TIMER_INPUTS) $(call TIMER_HANDOFF_SDC,%)
	@mkdir -p $(TIMER_WORK)
	@$(call TIMER_ENV,handoff,$(VIEW_STEM_MODE),$(VIEW_STEM_CORNER),$(call TIMER_HANDOFF_SDC,$*),$@) \
	    $(CHECK_RUN) handoff-timer $@.log $(TIMER_RUN)

handoff-timer: $(foreach case,$(VIEW_CASES),$(TIMER_WORK)/project_$(case).txt $(TIMER_WORK)/handoff_$(case).txt)
	@TIMER_STEP=compare TIMER_CASES="$(VIEW_CASES)" TIMER_OUT=$(TIMER_WORK) \
	    $(CHECK_RUN) handoff-timer $(TIMER_WORK)/compare.log tclsh scripts/handoff_timer.tcl

# A hand-off file that names a port the block lacks must stop its session
TIMER_BAD = $(TIMER_WORK)/bad
$(TIMER_BAD)/$(DESIGN).func.slow.sdc: $(TIMER_VIEW_DIR)/$(DESIGN).func.slow.sdc
	@mkdir -p $(TIMER_BAD)
	sed 's/\[get_ports resp_ready\]/[get_ports resp_ack]/' $< > $@
	@! cmp -s $< $@ || { echo "fail-handoff-timer: resp_ready was not found in $<"; rm -f $@; exit 1; }

fail-handoff-timer: $(TIMER_BAD)/$(DESIGN).func.slow.sdc $(TIMER_INPUTS)
	@$(call TIMER_ENV,handoff,func,slow,$< $(TIMER_VIEW_DIR)/$(DESIGN).func.slow.internal.sdc,$(TIMER_BAD)/handoff_func.slow.txt) \
	    $(CHECK_RUN) --expect-fail '^handoff_timer: ERROR the constraints name [1-9][0-9]* objects that match nothing' \
	    $@ $(TIMER_BAD)/handoff_func.slow.txt.log $(TIMER_RUN)

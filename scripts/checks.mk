# Project checks beside the sign-off command

CHECKS_DIR := build/checks
BAD_DIR := $(CHECKS_DIR)/bad
CHECK_RUN := scripts/run_check.sh
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODELS := models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_64x64.v
PLACED_DB := $(BUILD_DIR)/place/$(DESIGN).odb

# Newest layout database and its stage, picked when the recipe runs
NEWEST_DB = db=$(PLACED_DB); stage=placed; \
    for step in cts route eco final; do \
        if [ -f $(BUILD_DIR)/$$step/$(DESIGN).odb ]; then \
            db=$(BUILD_DIR)/$$step/$(DESIGN).odb; \
            case $$step in cts) stage=cts ;; *) stage=routed ;; esac; \
        fi; \
    done

.PHONY: check-targets checks scan-sim xcheck checks-fail
.PHONY: fail-memory-turned fail-pin-north fail-pin-moved fail-chains-joined fail-top-layer fail-missing-database
.PHONY: fail-slvt-share fail-no-clock-tree fail-scan-joined fail-scan-order-cut fail-reset-held
.PHONY: fail-straps-doubled fail-square-die fail-lockup-clock

# Cell models for gate-level simulation, made from the kit's RVT models
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(KIT_MODEL_DIR) $@

# Floorplan and scan targets of the placed design, in CI
flow-ci: check-targets
check-targets: $(PLACED_DB)
	@$(CHECK_RUN) check-targets $(CHECKS_DIR)/targets/check.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(CHECKS_DIR)/targets/check.log)

# Targets that the sign-off command does not measure, on the newest database
checks: $(PLACED_DB)
	@mkdir -p $(CHECKS_DIR)/limits
	@$(NEWEST_DB); \
	if [ $$stage = placed ]; then echo "checks: no routed database yet, so the checks run on the placed one"; \
	else echo "checks: running on the $$stage database $$db"; fi; \
	LIMITS_DB=$$db LIMITS_STAGE=$$stage LIMITS_LOG=$(CHECKS_DIR)/limits/check.log $(CHECK_RUN) checks $(CHECKS_DIR)/limits/check.log \
	    $(call LAYOUT_RUN,scripts/check_limits.tcl,$(CHECKS_DIR)/limits/check.log)

# Scan shift through every chain of the newest netlist
scan-sim: $(PLACED_DB) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	@$(NEWEST_DB); echo "scan-sim: tracing the chains of the $$stage database $$db"; \
	SCAN_DB=$$db SCAN_ORDER=$(CHECKS_DIR)/scan/chains.txt SCAN_NETLIST=$(CHECKS_DIR)/scan/netlist.v \
	    $(CHECK_RUN) scan-order $(CHECKS_DIR)/scan/order.log $(call LAYOUT_RUN,scripts/scan_order.tcl,$(CHECKS_DIR)/scan/order.log)
	@$(CHECK_RUN) scan-sim $(CHECKS_DIR)/scan/sim.log python3 scripts/scan_sim.py --order $(CHECKS_DIR)/scan/chains.txt \
	    --netlist $(CHECKS_DIR)/scan/netlist.v --models $(CELL_MODELS) $(MEMORY_MODELS) --simulator "$(SIM_NETLIST_RUN)" \
	    --work $(CHECKS_DIR)/scan

# Hold buffers of the newest database, by the class of pin that each one serves
.PHONY: hold-classes
hold-classes: $(PLACED_DB)
	@mkdir -p $(CHECKS_DIR)/hold
	@$(NEWEST_DB); HOLD_DB=$$db $(call LAYOUT_RUN,scripts/hold_classes.tcl,$(CHECKS_DIR)/hold/classes.log) > /dev/null
	@grep "^hold_classes:" $(CHECKS_DIR)/hold/classes.log

# Clock gates against their registers, and hold buffers by the gate of the register that each serves
# GATES_TRACE names registers whose neighbours the report lists, such as 'u_core.g_node_bank\[7\].u_bank.mem_tag*'.
GATES_TRACE ?=
.PHONY: clock-gates
clock-gates: $(PLACED_DB)
	@mkdir -p $(CHECKS_DIR)/gates
	@$(NEWEST_DB); GATES_DB=$$db GATES_STAGE=$$stage GATES_REPORT=$(CHECKS_DIR)/gates/gates.rpt GATES_TRACE='$(GATES_TRACE)' \
	    $(call LAYOUT_RUN,scripts/clock_gates.tcl,$(CHECKS_DIR)/gates/gates.log) > /dev/null
	@grep "^clock_gates:" $(CHECKS_DIR)/gates/gates.log

# Clock insertion and memory clock leads of the newest database, one corner a session
.PHONY: memory-leads
memory-leads: $(PLACED_DB)
	@mkdir -p $(CHECKS_DIR)/leads
	@$(NEWEST_DB); for corner in SS TT FF; do \
	    LEADS_DB=$$db LEADS_STAGE=$$stage LEADS_CORNER=$$corner LEADS_DIR=$(CHECKS_DIR)/leads \
	        $(call LAYOUT_RUN,scripts/memory_leads.tcl,$(CHECKS_DIR)/leads/$$corner.log) > /dev/null || exit 1; \
	    grep "^leads:" $(CHECKS_DIR)/leads/$$corner.log; \
	done

# Gray pointer crossings of the newest database against their 500 ps bound, at SS
.PHONY: pointer-paths
pointer-paths: $(PLACED_DB)
	@mkdir -p $(CHECKS_DIR)/pointers
	@$(NEWEST_DB); POINTERS_DB=$$db POINTERS_STAGE=$$stage POINTERS_DIR=$(CHECKS_DIR)/pointers \
	    $(call LAYOUT_RUN,scripts/pointer_paths.tcl,$(CHECKS_DIR)/pointers/pointers.log) > /dev/null || exit 1; \
	grep "^pointers:" $(CHECKS_DIR)/pointers/pointers.log

# Reset from unknown state, on the RTL and the synthesized netlist
XCHECK = python3 scripts/xcheck.py --bench scripts/xcheck_tb.sv --models $(MEMORY_MODELS)
xcheck: $(SYNTH_NETLIST) $(CELL_MODELS)
	@$(CHECK_RUN) xcheck $(CHECKS_DIR)/xcheck/xcheck.log $(XCHECK) --work $(CHECKS_DIR)/xcheck \
	    --rtl models/cells_sim.v $(RTL_FILES) --rtl-simulator "$(SIM_RUN)" \
	    --netlist $(SYNTH_NETLIST) --cells $(CELL_MODELS) --netlist-simulator "$(SIM_NETLIST_RUN)"

# Lookup rate with clk_core 1% either side of clk_pkt, so the phase of the two clocks drifts
THROUGHPUT = python3 scripts/throughput.py --periods 0.99 1.01 --models $(MEMORY_MODELS) --simulator "$(SIM_RUN)"

# Synchronizers that resolve a cycle late, for a further run with both clocks at 1.0 ns
# The testbench starts clk_pkt 300 ps behind clk_core, so the two crossings of a FIFO loop wait one cycle
# between them. One more flop in each synchronizer adds two cycles, which makes every loop as long as at
# the worst phase with one late synchronizer.
LATE_SYNC := $(CHECKS_DIR)/late_sync/hle_sync.sv
$(LATE_SYNC): rtl/hle_sync.sv
	@mkdir -p $(dir $@)
	sed -e 's/logic \[STAGES-1:0\]\[WIDTH-1:0\] stage;/logic [STAGES:0][WIDTH-1:0] stage;/' \
	    -e 's/stage <= {stage\[STAGES-2:0\], data_in};/stage <= {stage[STAGES-1:0], data_in};/' \
	    -e 's/assign data_out = stage\[STAGES-1\];/assign data_out = stage[STAGES];/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 3 || { echo "throughput: the synchronizer chain was not found in $<"; rm -f $@; exit 1; }

.PHONY: throughput
throughput: $(LATE_SYNC)
	@$(CHECK_RUN) throughput $(CHECKS_DIR)/throughput/check.log $(THROUGHPUT) --work $(CHECKS_DIR)/throughput \
	    --rtl models/cells_sim.v $(RTL_FILES) \
	    --late-rtl models/cells_sim.v $(filter-out rtl/hle_sync.sv,$(RTL_FILES)) $(LATE_SYNC)

# Bad inputs, made from the good ones
$(BAD_DIR)/%.odb: $(PLACED_DB) scripts/bad_layouts.tcl scripts/scan_trace.tcl
	@mkdir -p $(BAD_DIR)
	BAD_CASE=$* BAD_DB=$@ $(call LAYOUT_RUN,scripts/bad_layouts.tcl,$(BAD_DIR)/$*.log) > /dev/null
$(BAD_DIR)/settings.tcl: flow/settings.tcl scripts/bad_inputs.py
	python3 scripts/bad_inputs.py top-layer $< $@
$(BAD_DIR)/scan/chains.txt: $(PLACED_DB) scripts/scan_order.tcl scripts/scan_trace.tcl
	@mkdir -p $(BAD_DIR)/scan
	SCAN_DB=$(PLACED_DB) SCAN_ORDER=$@ SCAN_NETLIST=$(BAD_DIR)/scan/netlist.v \
	    $(call LAYOUT_RUN,scripts/scan_order.tcl,$(BAD_DIR)/scan/order.log) > /dev/null
$(BAD_DIR)/joined.v: $(BAD_DIR)/scan/chains.txt scripts/bad_inputs.py
	python3 scripts/bad_inputs.py joined-chains $(BAD_DIR)/scan/netlist.v $< $@
$(BAD_DIR)/chains_cut.txt: $(BAD_DIR)/scan/chains.txt scripts/bad_inputs.py
	python3 scripts/bad_inputs.py cut-order $< $@
$(BAD_DIR)/held_ready.v: $(SYNTH_NETLIST) scripts/bad_inputs.py
	python3 scripts/bad_inputs.py held-ready $< $@

# Each check must fail on its bad input with the expected message
checks-fail: fail-memory-turned fail-pin-north fail-pin-moved fail-chains-joined fail-top-layer fail-missing-database \
    fail-slvt-share fail-no-clock-tree fail-scan-joined fail-scan-order-cut fail-reset-held \
    fail-straps-doubled fail-square-die fail-lockup-clock
	@echo "checks-fail: every check fails on its bad input"

fail-memory-turned: $(BAD_DIR)/memory_turned.odb
	@TARGETS_DB=$< $(CHECK_RUN) --expect-fail '^check: memories_not_R0_or_MY [1-9][0-9]* 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-pin-north: $(BAD_DIR)/pin_north.odb
	@TARGETS_DB=$< $(CHECK_RUN) --expect-fail '^check: ports_off_their_side [1-9][0-9]* 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-pin-moved: $(BAD_DIR)/pin_moved.odb
	@TARGETS_DB=$< $(CHECK_RUN) --expect-fail '^check: pins_out_of_plan_order [1-9][0-9]* 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-chains-joined: $(BAD_DIR)/chains_joined.odb
	@TARGETS_DB=$< $(CHECK_RUN) --expect-fail '^check: scan_chains_complete [0-9]+ 16 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-top-layer: $(BAD_DIR)/settings.tcl $(PLACED_DB)
	@TARGETS_SETTINGS=$< $(CHECK_RUN) --expect-fail '^check: signal_layers_top M8 M7 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-missing-database:
	@TARGETS_DB=$(BAD_DIR)/absent.odb $(CHECK_RUN) --expect-fail '^check: ERROR .*absent.odb is missing' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-slvt-share: $(BAD_DIR)/slvt_heavy.odb
	@LIMITS_DB=$< LIMITS_STAGE=placed LIMITS_LOG=$(BAD_DIR)/$@.log \
	    $(CHECK_RUN) --expect-fail '^check: slvt_share_pct [0-9.]+ 25 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_limits.tcl,$(BAD_DIR)/$@.log)

fail-straps-doubled: $(BAD_DIR)/straps_doubled.odb
	@LIMITS_DB=$< LIMITS_STAGE=placed LIMITS_LOG=$(BAD_DIR)/$@.log \
	    $(CHECK_RUN) --expect-fail '^check: M7_strap_tracks_pct [0-9.]+ 25 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_limits.tcl,$(BAD_DIR)/$@.log)

fail-square-die: $(BAD_DIR)/square_die.odb
	@LIMITS_DB=$< LIMITS_STAGE=placed LIMITS_LOG=$(BAD_DIR)/$@.log \
	    $(CHECK_RUN) --expect-fail '^check: die_aspect [0-9.]+ 1.5\+-0.5% FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_limits.tcl,$(BAD_DIR)/$@.log)

fail-no-clock-tree: $(PLACED_DB)
	@LIMITS_DB=$< LIMITS_STAGE=placed LIMITS_LOG=$(BAD_DIR)/$@.log \
	    $(CHECK_RUN) --expect-fail '^check: insertion_delay_clk_core_SS_ps no_clock_tree 350 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_limits.tcl,$(BAD_DIR)/$@.log)

fail-lockup-clock: $(BAD_DIR)/lockup_misclocked.odb
	@mkdir -p $(BAD_DIR)/lockup
	@SCAN_DB=$< SCAN_ORDER=$(BAD_DIR)/lockup/chains.txt SCAN_NETLIST=$(BAD_DIR)/lockup/netlist.v \
	    $(CHECK_RUN) --expect-fail '^scan_order: ERROR chain 0 lock-up latch .* is not clocked' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/scan_order.tcl,$(BAD_DIR)/$@.log)

fail-scan-joined: $(BAD_DIR)/joined.v $(CELL_MODELS)
	@$(CHECK_RUN) --expect-fail '^check: scan_chain_1_length [0-9]+ [0-9]+ FAIL' $@ $(BAD_DIR)/$@.log \
	    python3 scripts/scan_sim.py --order $(BAD_DIR)/scan/chains.txt --netlist $< --models $(CELL_MODELS) $(MEMORY_MODELS) \
	    --simulator "$(SIM_NETLIST_RUN)" --work $(BAD_DIR)/scan_joined

fail-scan-order-cut: $(BAD_DIR)/chains_cut.txt $(CELL_MODELS)
	@$(CHECK_RUN) --expect-fail "^check: ERROR .*can't be read" $@ $(BAD_DIR)/$@.log \
	    python3 scripts/scan_sim.py --order $< --netlist $(BAD_DIR)/scan/netlist.v --models $(CELL_MODELS) $(MEMORY_MODELS) \
	    --simulator "$(SIM_NETLIST_RUN)" --work $(BAD_DIR)/scan_cut

fail-reset-held: $(BAD_DIR)/held_ready.v $(CELL_MODELS)
	@$(CHECK_RUN) --expect-fail '^check: netlist_control_unknown_samples [1-9][0-9]* 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(XCHECK) --work $(BAD_DIR)/xcheck --netlist $< --cells $(CELL_MODELS) --netlist-simulator "$(SIM_NETLIST_RUN)"

# Spare cells on bad inputs
.PHONY: fail-spare-chained fail-spare-resized
checks-fail: fail-spare-chained fail-spare-resized

fail-spare-chained: $(BAD_DIR)/spare_chained.odb
	@TARGETS_DB=$< $(CHECK_RUN) --expect-fail '^check: spare_flops_chained 1 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-spare-resized: $(BAD_DIR)/spare_resized.odb
	@LIMITS_DB=$< LIMITS_STAGE=placed LIMITS_LOG=$(BAD_DIR)/$@.log \
	    $(CHECK_RUN) --expect-fail '^check: spare_cells_changed 1 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_limits.tcl,$(BAD_DIR)/$@.log)

# Scan chains over the length limit or on both clocks, at placement and in the scan shift check's trace
.PHONY: fail-chain-long fail-chain-clocks fail-scan-chain-long fail-scan-chain-clocks
checks-fail: fail-chain-long fail-chain-clocks fail-scan-chain-long fail-scan-chain-clocks

fail-chain-long: $(BAD_DIR)/chain_long.odb
	@TARGETS_DB=$< $(CHECK_RUN) --expect-fail '^check: scan_chain_longest [0-9]+ 920 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-chain-clocks: $(BAD_DIR)/chain_clocks.odb
	@TARGETS_DB=$< $(CHECK_RUN) --expect-fail '^check: chains_across_domains [1-9][0-9]* 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/check_targets.tcl,$(BAD_DIR)/$@.log)

fail-scan-chain-long: $(BAD_DIR)/chain_long.odb
	@mkdir -p $(BAD_DIR)/$@
	@SCAN_DB=$< SCAN_ORDER=$(BAD_DIR)/$@/chains.txt SCAN_NETLIST=$(BAD_DIR)/$@/netlist.v \
	    $(CHECK_RUN) --expect-fail '^check: scan_chain_longest [0-9]+ 920 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/scan_order.tcl,$(BAD_DIR)/$@.log)

fail-scan-chain-clocks: $(BAD_DIR)/chain_clocks.odb
	@mkdir -p $(BAD_DIR)/$@
	@SCAN_DB=$< SCAN_ORDER=$(BAD_DIR)/$@/chains.txt SCAN_NETLIST=$(BAD_DIR)/$@/netlist.v \
	    $(CHECK_RUN) --expect-fail '^check: chains_across_domains [1-9][0-9]* 0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(call LAYOUT_RUN,scripts/scan_order.tcl,$(BAD_DIR)/$@.log)

# Lookup rate on a packet interface whose output register loads only while empty
# The response FIFO is then read at most every other clk_pkt cycle.
$(BAD_DIR)/output_bubble/hle_pkt_if.sv: rtl/hle_pkt_if.sv
	@mkdir -p $(dir $@)
	sed 's/assign output_free = !output_valid_q | resp_ready;/assign output_free = !output_valid_q;/' $< > $@
	@! cmp -s $< $@ || { echo "fail-output-bubble: the output rule was not found in $<"; rm -f $@; exit 1; }

.PHONY: fail-output-bubble
checks-fail: fail-output-bubble

fail-output-bubble: $(BAD_DIR)/output_bubble/hle_pkt_if.sv
	@$(CHECK_RUN) --expect-fail '^check: lookup_mlps_at_990ps [0-9.]+ 995.0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(THROUGHPUT) --work $(BAD_DIR)/output_bubble/runs --rtl models/cells_sim.v $(filter-out rtl/hle_pkt_if.sv,$(RTL_FILES)) $<

# Late synchronizers with the request FIFO back at 8 words, one word short of its loop
$(BAD_DIR)/short_request_fifo/azulite_hle.sv: rtl/azulite_hle.sv
	@mkdir -p $(dir $@)
	sed 's/localparam int REQUEST_DEPTH = 16;/localparam int REQUEST_DEPTH = 8;/' $< > $@
	@! cmp -s $< $@ || { echo "fail-short-request-fifo: the request depth was not found in $<"; rm -f $@; exit 1; }

.PHONY: fail-short-request-fifo
checks-fail: fail-short-request-fifo

fail-short-request-fifo: $(BAD_DIR)/short_request_fifo/azulite_hle.sv $(LATE_SYNC)
	@$(CHECK_RUN) --expect-fail '^check: lookup_mlps_late_sync_at_1000ps [0-9.]+ 995.0 FAIL' $@ $(BAD_DIR)/$@.log \
	    $(THROUGHPUT) --work $(BAD_DIR)/short_request_fifo/runs \
	    --rtl models/cells_sim.v $(filter-out rtl/azulite_hle.sv,$(RTL_FILES)) $< \
	    --late-rtl models/cells_sim.v $(filter-out rtl/azulite_hle.sv rtl/hle_sync.sv,$(RTL_FILES)) $< $(LATE_SYNC)

# Memory enable duties of the workload on the RTL, over the whole run that gives the activity for power
MEMORY_DUTY = python3 scripts/memory_duty.py --models $(MEMORY_MODELS) --simulator "$(SIM_RUN)" --record-option="$(SIM_RECORD)"

.PHONY: memory-duty
memory-duty:
	@$(MEMORY_DUTY) --work $(CHECKS_DIR)/duty --rtl models/cells_sim.v $(RTL_FILES)

# Bank with its key enable renamed, so the record lacks the enable that the duty script looks up
$(BAD_DIR)/renamed_enable/hle_bank.sv: rtl/hle_bank.sv
	@mkdir -p $(dir $@)
	sed 's/\bkey_ce\b/key_enable/g' $< > $@
	@! grep -q '\bkey_ce\b' $@ && ! cmp -s $< $@ || { echo "fail-memory-duty: the key enable was not renamed in $@"; rm -f $@; exit 1; }

.PHONY: fail-memory-duty
checks-fail: fail-memory-duty

fail-memory-duty: $(BAD_DIR)/renamed_enable/hle_bank.sv
	@$(CHECK_RUN) --expect-fail '^check: ERROR 8 of 50 signals are not in the record .*g_bucket_bank\[0\]\.u_bank\.key_ce' $@ $(BAD_DIR)/$@.log \
	    $(MEMORY_DUTY) --work $(BAD_DIR)/renamed_enable/runs --rtl models/cells_sim.v $(filter-out rtl/hle_bank.sv,$(RTL_FILES)) $<

# Power of a sign-off run by group, and the memories by kind with their estimates
POWER_RUN ?= build/signoff/$(DESIGN)
.PHONY: power-kinds
power-kinds:
	@python3 scripts/power_kinds.py $(POWER_RUN)

# Key wrapper whose memory clock gate is held open, so the macro is clocked in every cycle
$(BAD_DIR)/gate_open/hle_sram_key.sv: rtl/hle_sram_key.sv
	@mkdir -p $(dir $@)
	sed "s/^\( *\.enable *\)(ce),/\1(1'b1),/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 && grep -q "^ *\.enable *(1'b1)," $@ || \
	    { echo "fail-memory-gate-open: the gate enable was not tied high in $@"; rm -f $@; exit 1; }

# Key wrapper whose memory clock gate is held closed, so the macro is never clocked
$(BAD_DIR)/gate_closed/hle_sram_key.sv: rtl/hle_sram_key.sv
	@mkdir -p $(dir $@)
	sed "s/^\( *\.enable *\)(ce),/\1(1'b0),/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 && grep -q "^ *\.enable *(1'b0)," $@ || \
	    { echo "fail-memory-gate-closed: the gate enable was not tied low in $@"; rm -f $@; exit 1; }

# Take the locked testbench from the design description
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: fail-memory-gate-open
checks-fail: fail-memory-gate-open

# Run the short misc test on the RTL with the open gate
# The assertion fires in the first cycles, so the bench's closing verdict is also required to keep a run
# cut off by the time limit from passing.
fail-memory-gate-open: $(BAD_DIR)/gate_open/hle_sram_key.sv
	@$(CHECK_RUN) --expect-fail 'u_key_sram\.macro_edge_only_when_enabled' $@ $(BAD_DIR)/$@.log \
	    timeout 300 $(SIM_RUN) $(BENCH_TOP) $(MEMORY_MODELS) models/cells_sim.v \
	    $(filter-out rtl/hle_sram_key.sv,$(RTL_FILES)) $< $(BENCH_FILES) +test=misc +period_ns=1
	@grep -q '^BENCH ' $(BAD_DIR)/$@.log.out || { echo "$@: FAIL the run ended without the bench's verdict"; exit 1; }

.PHONY: fail-memory-gate-closed
checks-fail: fail-memory-gate-closed

# Run the short misc test on the RTL with the closed gate
# The first enabled cycle leaves the macro clock low at the falling edge, which the second assertion reports.
fail-memory-gate-closed: $(BAD_DIR)/gate_closed/hle_sram_key.sv
	@$(CHECK_RUN) --expect-fail 'u_key_sram\.macro_edge_when_enabled' $@ $(BAD_DIR)/$@.log \
	    timeout 300 $(SIM_RUN) $(BENCH_TOP) $(MEMORY_MODELS) models/cells_sim.v \
	    $(filter-out rtl/hle_sram_key.sv,$(RTL_FILES)) $< $(BENCH_FILES) +test=misc +period_ns=1
	@grep -q '^BENCH ' $(BAD_DIR)/$@.log.out || { echo "$@: FAIL the run ended without the bench's verdict"; exit 1; }

# Memory wrappers that take the enable at the falling edge before, as the earlier checks did
# A port that changes while clk is low, such as scan_en, then differs from what the gate's latch holds.
SCAN_PHASE_WRAPPERS := hle_sram_key.sv hle_sram_result.sv hle_sram_free.sv
SCAN_PHASE_BAD := $(addprefix $(BAD_DIR)/falling_edge_enable/,$(SCAN_PHASE_WRAPPERS))

$(BAD_DIR)/falling_edge_enable/%.sv: rtl/%.sv scripts/falling_edge_enable.py
	@mkdir -p $(dir $@)
	python3 scripts/falling_edge_enable.py $< $@

# Take the extra bench's runs from the sign-off configuration
SCAN_PHASE_TOP := scan_enable_phase_tb
SCAN_PHASE_BENCH := tests/scan_enable_phase_tb.sv
SCAN_PHASE_ARGS = $(shell python3 -c 'import tomllib; c = tomllib.load(open("signoff/$(DESIGN).toml", "rb")); \
    print(" ".join(b["plusargs"][0] for b in c["extra_bench"] if b["top"] == "$(SCAN_PHASE_TOP)"))')

# Run the extra bench on the RTL in the project's simulator, which samples assertions in the preponed region
.PHONY: scan-enable-phase
scan-enable-phase:
	@$(CHECK_RUN) $@ $(CHECKS_DIR)/$@.log \
	    timeout 300 $(SIM_RUN) $(SCAN_PHASE_TOP) $(MEMORY_MODELS) models/cells_sim.v $(RTL_FILES) \
	    $(SCAN_PHASE_BENCH) $(SCAN_PHASE_ARGS)
	@test "$$(tail -n 1 $(CHECKS_DIR)/$@.log.out)" = "BENCH PASS" || { echo "$@: FAIL the last line is not BENCH PASS"; exit 1; }
	@echo "$@: BENCH PASS, no assertion failed"

.PHONY: fail-scan-enable-phase
checks-fail: fail-scan-enable-phase

# Run the extra bench that drops scan_en while clk_core is low on the earlier wrappers
fail-scan-enable-phase: $(SCAN_PHASE_BAD)
	@$(CHECK_RUN) --expect-fail '_edge_when_enabled' $@ $(BAD_DIR)/$@.log \
	    timeout 300 $(SIM_RUN) $(SCAN_PHASE_TOP) $(MEMORY_MODELS) models/cells_sim.v \
	    $(filter-out $(addprefix rtl/,$(SCAN_PHASE_WRAPPERS)),$(RTL_FILES)) $^ $(SCAN_PHASE_BENCH) $(SCAN_PHASE_ARGS)
	@for name in u_key_sram.macro_edge_when_enabled u_result_sram.macro_edge_when_enabled \
	        write_edge_when_enabled read_edge_when_enabled; do \
	    grep -q "$$name" $(BAD_DIR)/$@.log.out || { echo "$@: FAIL no failure of $$name"; exit 1; }; \
	done; echo "$@: each of the four properties failed"

# The flow's timing of the final database against a sign-off run's, one mode and corner a session
# Run with make -j6; each session times the paths that the sign-off lists for its mode and corner.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
CORR_DIR = $(CHECKS_DIR)/correlation
CORR_CASES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode).$(corner)))
CORR_TARGETS = $(addprefix correlation-,$(CORR_CASES))
.PHONY: correlation $(CORR_TARGETS)
correlation: $(CORR_TARGETS)
	@python3 scripts/correlation.py compare $(SIGNOFF_RUN) $(CORR_DIR)
$(CORR_TARGETS): THREADS = 2
$(CORR_TARGETS): correlation-%: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(CORR_DIR)
	@rm -f $(CORR_DIR)/$*.tsv $(CORR_DIR)/$*.paths.rpt
	@python3 scripts/correlation.py paths $(SIGNOFF_RUN) $(subst ., ,$*) $(CORR_DIR)/$*.paths
	@CORR_DB=$< CORR_MODE=$(word 1,$(subst ., ,$*)) CORR_CORNER=$(word 2,$(subst ., ,$*)) CORR_DIR=$(CORR_DIR) \
	    CORR_PATHS=$(CORR_DIR)/$*.paths $(call LAYOUT_RUN,scripts/correlation.tcl,$(CORR_DIR)/$*.log) > /dev/null || \
	    { grep -E "^(correlation|Error)" $(CORR_DIR)/$*.log; exit 1; }
	@grep "^correlation:" $(CORR_DIR)/$*.log

# A sign-off run without its timing reports, for the comparison to fail on
$(BAD_DIR)/correlation_run/report.json:
	@mkdir -p $(dir $@)
	@echo '{"figures": {}}' > $@

.PHONY: fail-correlation-missing
checks-fail: fail-correlation-missing

fail-correlation-missing: $(BAD_DIR)/correlation_run/report.json
	@$(CHECK_RUN) --expect-fail '^correlation: ERROR .*timing/func/SS/setup.rpt is missing' $@ $(BAD_DIR)/$@.log \
	    python3 scripts/correlation.py paths $(BAD_DIR)/correlation_run func SS $(BAD_DIR)/correlation_run/func.SS.paths

# Annotation check of the stages that time routed wires, on a good file and on bad ones
# In CI the database is the placed one, and the good file gives each net a star of its pins. After a
# full build, ANNOTATION_DB and ANNOTATION_SPEF can name the final database and its extracted file, with
# an ANNOTATION_DIR of their own.
ANNOTATION_DIR ?= $(CHECKS_DIR)/annotation
ANNOTATION_DB ?= $(PLACED_DB)
ANNOTATION_SPEF ?= $(ANNOTATION_DIR)/star.spef
ANNOTATION_RUN = $(call LAYOUT_RUN,scripts/annotation_case.tcl,$(1))
.PHONY: check-annotation fail-annotation-net fail-annotation-branch fail-annotation-stale fail-annotation-file
checks-fail: check-annotation fail-annotation-net fail-annotation-branch fail-annotation-stale fail-annotation-file

$(ANNOTATION_DIR)/design.pins: $(ANNOTATION_DB) scripts/annotation_case.tcl flow/extraction.tcl
	@mkdir -p $(ANNOTATION_DIR)
	@ANNOTATION_DB=$(ANNOTATION_DB) ANNOTATION_PINS=$@ $(call ANNOTATION_RUN,$(ANNOTATION_DIR)/pins.log) > /dev/null \
	    || { grep -E "^(annotation|Error)" $(ANNOTATION_DIR)/pins.log; exit 1; }
$(ANNOTATION_DIR)/star.spef: $(ANNOTATION_DIR)/design.pins scripts/bad_spef.py
	python3 scripts/bad_spef.py --kind star --pins $< --out $@
$(ANNOTATION_DIR)/net_out.spef: $(ANNOTATION_SPEF) scripts/bad_spef.py
	python3 scripts/bad_spef.py --kind net --spef $< --out $@
$(ANNOTATION_DIR)/branch_out.spef: $(ANNOTATION_SPEF) scripts/bad_spef.py
	python3 scripts/bad_spef.py --kind branch --spef $< --out $@

check-annotation: $(ANNOTATION_SPEF) $(ANNOTATION_DB)
	@ANNOTATION_DB=$(ANNOTATION_DB) ANNOTATION_SPEF=$(ANNOTATION_SPEF) \
	    $(CHECK_RUN) $@ $(ANNOTATION_DIR)/good.log $(call ANNOTATION_RUN,$(ANNOTATION_DIR)/good.log)

# A net taken out, and one pin's branch taken out, each read into a fresh session
fail-annotation-net: $(ANNOTATION_DIR)/net_out.spef $(ANNOTATION_DB)
	@ANNOTATION_DB=$(ANNOTATION_DB) ANNOTATION_SPEF=$< $(CHECK_RUN) --expect-fail '^annotation: FAIL net \S+ is unannotated in the timer' \
	    $@ $(ANNOTATION_DIR)/$@.log $(call ANNOTATION_RUN,$(ANNOTATION_DIR)/$@.log)
fail-annotation-branch: $(ANNOTATION_DIR)/branch_out.spef $(ANNOTATION_DB)
	@ANNOTATION_DB=$(ANNOTATION_DB) ANNOTATION_SPEF=$< $(CHECK_RUN) --expect-fail '^annotation: FAIL net \S+ is partly annotated in the timer' \
	    $@ $(ANNOTATION_DIR)/$@.log $(call ANNOTATION_RUN,$(ANNOTATION_DIR)/$@.log)

# The net taken out after the good file was read, where the timer keeps the earlier network
fail-annotation-stale: $(ANNOTATION_DIR)/net_out.spef $(ANNOTATION_SPEF) $(ANNOTATION_DB)
	@ANNOTATION_DB=$(ANNOTATION_DB) ANNOTATION_FIRST=$(ANNOTATION_SPEF) ANNOTATION_SPEF=$< \
	    $(CHECK_RUN) --expect-fail '^annotation: FAIL net \S+ is unannotated: the file has no network for it' \
	    $@ $(ANNOTATION_DIR)/$@.log $(call ANNOTATION_RUN,$(ANNOTATION_DIR)/$@.log)

# The branch taken out, held against the design's pins alone
fail-annotation-file: $(ANNOTATION_DIR)/branch_out.spef $(ANNOTATION_DIR)/design.pins
	@$(CHECK_RUN) --expect-fail '^annotation: FAIL net \S+ is partly annotated: the network lacks the pin' $@ $(ANNOTATION_DIR)/$@.log \
	    python3 scripts/check_annotation.py --spef $< --pins $(ANNOTATION_DIR)/design.pins

# The annotation checks on the final database and the file that the final stage extracted
.PHONY: annotation-routed
annotation-routed: $(FINAL_DIR)/$(DESIGN).odb
	@$(MAKE) --no-print-directory check-annotation fail-annotation-net fail-annotation-branch fail-annotation-stale fail-annotation-file \
	    ANNOTATION_DB=$(FINAL_DIR)/$(DESIGN).odb ANNOTATION_SPEF=$(FINAL_DIR)/$(DESIGN).slow.spef \
	    ANNOTATION_DIR=$(CHECKS_DIR)/annotation_routed

# Hold remainder of the final database against a sign-off run, endpoint by endpoint, in the ECO's hold
# session, and the ECO margin held to the hold target plus that remainder
HOLD_TARGET := 7.3
REMAINDER_DIR = $(CHECKS_DIR)/remainder
.PHONY: remainder
remainder: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(REMAINDER_DIR)
	@HOLD_DB=$(FINAL_DIR)/$(DESIGN).odb HOLD_SPEF=$(FINAL_DIR)/$(DESIGN).fast.spef HOLD_OUT=$(REMAINDER_DIR)/hold_final.tsv HOLD_LIMIT=15 \
	    $(CHECK_RUN) remainder-session $(REMAINDER_DIR)/hold.log $(call LAYOUT_RUN,flow/eco_hold.tcl,$(REMAINDER_DIR)/hold.log)
	@$(CHECK_RUN) remainder $(REMAINDER_DIR)/remainder.log python3 scripts/remainder.py $(REMAINDER_DIR)/hold_final.tsv $(SIGNOFF_RUN) \
	    --margin $$(sed -n 's/^set eco_hold_margin //p' flow/settings.tcl) --target $(HOLD_TARGET)

# A margin below the hold target plus the remainder must fail
.PHONY: fail-remainder-margin
checks-fail: fail-remainder-margin
$(BAD_DIR)/remainder_run/timing/func/FF/sta.tsv $(BAD_DIR)/remainder_run/timing/shift/FF/sta.tsv:
	@mkdir -p $(dir $@)
	@printf 'slack\tmin\thold\t0\t0.0080\tu_core.ready_q/D\tu_core.valid_q/QN\nslack\tmin\thold\t0\t0.0120\tu_core.ready_q/SI\tscan_in[0]\n' > $@
$(BAD_DIR)/remainder_flow.tsv:
	@mkdir -p $(dir $@)
	@printf 'func\tu_core.ready_q/D\t9.000\tu_core.valid_q/QN\tregister\nfunc\tu_core.ready_q/SI\t12.000\tscan_in[0]\tport\nshift\tu_core.ready_q/D\t9.000\tu_core.valid_q/QN\tregister\nshift\tu_core.ready_q/SI\t12.000\tscan_in[0]\tport\n' > $@
fail-remainder-margin: $(BAD_DIR)/remainder_run/timing/func/FF/sta.tsv $(BAD_DIR)/remainder_run/timing/shift/FF/sta.tsv \
    $(BAD_DIR)/remainder_flow.tsv
	@$(CHECK_RUN) --expect-fail '^remainder: margin 8.2 ps against target 7.3 ps plus remainder, 8.300 ps, FAIL' $@ $(BAD_DIR)/$@.log \
	    python3 scripts/remainder.py $(BAD_DIR)/remainder_flow.tsv $(BAD_DIR)/remainder_run --margin 8.2 --target 7.3

# Synthesis, layout and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis script and its run
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_SCRIPT)

# Layout stage run: $(call LAYOUT_RUN,script,log)
LAYOUT_RUN = $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(2) $(1)

# Extraction of routed wires, in an OpenROAD session of its own
# The layout tool's extraction engines read long wires apart from the sign-off's extraction, and
# OpenROAD's extraction of the same DEF reads as the sign-off does (run record "Extraction correlation").
export EXTRACTION_RUN := openroad -no_init -exit

# Layout session of the fast corner alone, in which the ECO stage judges hold
export HOLD_RUN = $(LAYPNR) -exit -no_init -threads $(THREADS)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links, so it runs in the real folder with its inputs one level down.
EQ_DIR = $(BUILD_DIR)/eqcheck
EQ_NETLIST = $(BUILD_DIR)/place/$(DESIGN).placed.v
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach part,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
    SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz,$(EQ_LIB_DIR)/asap7sc7p5t_$(part)) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(EQ_LIB_DIR)/$(macro).lib)

$(EQ_DIR)/result: $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck_job.tcl
	@echo "eqcheck: writing the reference and the job"
	@mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(THREADS) -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
	tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(EQ_NETLIST) $(BUILD_DIR)/synth/stages
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code
	@tail -5 $(EQ_DIR)/eqcheck.log
	@test "$$(cat $(EQ_DIR)/exit_code)" = 0 || { echo "eqcheck: the placed netlist is not proved equal to the RTL"; exit 1; }
	@echo pass > $@

# Cell counts by unit, from a build that keeps the units apart
UNIT_COUNTS = $(BUILD_DIR)/synth/unit_cells.txt

$(UNIT_COUNTS): $(BUILD_DIR)/synth/inputs.sha256 tools/unit_counts.tcl
	SYNTH_DIR=$(BUILD_DIR)/synth $(GATESYN) tools/unit_counts.tcl > $(BUILD_DIR)/synth/units.log 2>&1 || { tail -20 $(BUILD_DIR)/synth/units.log; exit 1; }
	@grep -E "^=== |cells$$" $@ | paste - - | awk '{print "units:", $$2, $$(NF-2)}'

# Simulation runs of the check scripts, to which the top module and the files are added
# Netlists run without specify blocks, from unknown state, on the kit's cell models.
SIM_RUN = $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ps/1ps --top
SIM_NETLIST_RUN = $(POPPY) sim -nospecify --threads 4 --build-threads 4 --timescale 1ps/1ps --top

# Simulator option that records every signal of the design as VCD, to which the file is added
SIM_RECORD = -vcd

# Proof that the sign-off's mutant 99, the reset inverted in a bank's compare gate enable, changes no
# bank output that its valid qualifies, and the same job on an enable that never opens out of reset
.PHONY: mutant-proof
mutant-proof:
	@tools/bank_mutant_proof.sh $(BUILD_DIR)/mutant_proof/inverted 'mem_access != ACCESS_NONE || !rst' equal
	@tools/bank_mutant_proof.sh $(BUILD_DIR)/mutant_proof/closed 'rst' different


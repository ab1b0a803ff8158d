# Registers that the ECO's patch changes, from equivalence of the release and patched netlists
# The netlists differ, so the checker ends with exit 1, and its report lists the differing and unpaired
# registers. Any other exit is a failure.
ECO_COMPARE_DIR = $(ECO_DIR)/compare

$(ECO_COMPARE_DIR)/changed_registers.txt: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) tools/eqcheck_compare.tcl tools/eco_changes.py
	@rm -rf $(ECO_COMPARE_DIR)
	@mkdir -p $(ECO_COMPARE_DIR)
	tclsh tools/eqcheck_compare.tcl $(ECO_COMPARE_DIR) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	cd $$(realpath $(ECO_COMPARE_DIR)) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
	@test "$$(cat $(ECO_COMPARE_DIR)/exit_code)" = 1 || { tail -5 $(ECO_COMPARE_DIR)/eqcheck.log; \
	    echo "eqcheck: the comparison ended with exit $$(cat $(ECO_COMPARE_DIR)/exit_code), not with a list of differences"; exit 1; }
	python3 tools/eco_changes.py --report $(ECO_COMPARE_DIR)/eqcheck_report.json --patched $(ECO_SYNTH_NETLIST) --out $@

# The connected netlist against the resynthesized patched RTL, before the router runs
ECO_EQ_DIR = $(ECO_DIR)/eqcheck

$(ECO_EQ_DIR)/result: $(ECO_DIR)/connect/$(DESIGN).odb $(ECO_SYNTH_NETLIST) tools/eqcheck_compare.tcl
	@rm -rf $(ECO_EQ_DIR)
	@mkdir -p $(ECO_EQ_DIR)
	tclsh tools/eqcheck_compare.tcl $(ECO_EQ_DIR) $(ECO_SYNTH_NETLIST) $(ECO_DIR)/connect/$(DESIGN).v scan
	cd $$(realpath $(ECO_EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code
	@tail -1 $(ECO_EQ_DIR)/eqcheck.log
	@test "$$(cat $(ECO_EQ_DIR)/exit_code)" = 0 || { echo "eqcheck: the connected netlist is not proved equal to the patched one"; exit 1; }
	@echo pass > $@

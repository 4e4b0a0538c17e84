# Equivalence of the placed netlist

EQUIV_OUT ?= build/equiv
EQUIV_SYN ?= build/syn
EQUIV_PNR ?= build/pnr
EQUIV_BUDGET ?= 600
EQUIV_FAULT_BUDGET ?= 300
EQUIV_CUT_PORTS := scan_out
equiv_liberty = $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACROS:%=$(KIT)/%$(SRAM_VIEW))
equiv_prepare = python3 tools/equiv_prepare.py --reference $(EQUIV_OUT)/in/reference.v \
	--stages $(EQUIV_SYN)/stages $(addprefix --liberty ,$(equiv_liberty)) \
	$(addprefix --remove-port ,$(EQUIV_CUT_PORTS)) --threads $(THREADS)

.PHONY: equivalence equivalence-fault equivalence-inputs

# Placed netlist and reference
equivalence-inputs: $(EQUIV_PNR)/3_place.odb $(EQUIV_SYN)/m13_rx.v $(KIT_FILES)
	@echo "equivalence: inputs started at $$(date +%T)"
	@test -f $(EQUIV_SYN)/stages/hints.lec || { echo "equivalence: $(EQUIV_SYN)/stages/hints.lec is missing, so rerun synthesis"; exit 1; }
	@rm -rf $(EQUIV_OUT)/in $(EQUIV_OUT)/fault $(EQUIV_OUT)/m13_rx_placed.v
	@mkdir -p $(EQUIV_OUT)/in
	FLOW_OUT=$(EQUIV_PNR) PLACED_NETLIST=$(EQUIV_OUT)/m13_rx_placed.v \
	    $(call place_and_route,flow/write_placed_netlist.tcl,$(EQUIV_OUT)/netlist.log)
	@test -s $(EQUIV_OUT)/m13_rx_placed.v
	$(SYNTH) ref --top m13_rx $(addprefix --lib ,$(equiv_liberty)) $(addprefix --remove-port ,$(EQUIV_CUT_PORTS)) \
	    --findings $(EQUIV_OUT)/in/findings.txt --threads $(THREADS) -o $(EQUIV_OUT)/in/reference.v $(RTL) \
	    2>&1 | tee $(EQUIV_OUT)/reference.log
	@test -s $(EQUIV_OUT)/in/reference.v -a -f $(EQUIV_OUT)/in/reference.v.boxes
	@echo "equivalence: reference findings by kind:" $$(cut -d' ' -f1 $(EQUIV_OUT)/in/findings.txt | sort | uniq -c | tr -s ' ')

# Placed netlist against the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# real build folder and reads everything from in/ below it.
equivalence: equivalence-inputs
	$(equiv_prepare) --netlist $(EQUIV_OUT)/m13_rx_placed.v --work $(EQUIV_OUT) --budget $(EQUIV_BUDGET)
	@rm -f $(EQUIV_OUT)/report.json $(EQUIV_OUT)/eqcheck.log
	@echo "equivalence: proof started at $$(date +%T)"
	status=0; (cd $$(realpath $(EQUIV_OUT)) && $(call prove,in/job.yaml,prove.log)) || status=$$?; \
	    python3 tools/equiv_verdict.py $(EQUIV_OUT)/report.json --status $$status --expect equivalent

# One gate changed, which must be found
equivalence-fault: equivalence-inputs
	@mkdir -p $(EQUIV_OUT)/fault
	python3 tests/cases/equiv_fault.py $(EQUIV_OUT)/m13_rx_placed.v $(EQUIV_OUT)/fault/m13_rx_fault.v \
	    $(addprefix --skip-port ,$(EQUIV_CUT_PORTS))
	$(equiv_prepare) --netlist $(EQUIV_OUT)/fault/m13_rx_fault.v --work $(EQUIV_OUT)/fault --budget $(EQUIV_FAULT_BUDGET)
	@echo "equivalence: proof of the faulty netlist started at $$(date +%T)"
	status=0; (cd $$(realpath $(EQUIV_OUT)/fault) && $(call prove,in/job.yaml,prove.log)) || status=$$?; \
	    python3 tools/equiv_verdict.py $(EQUIV_OUT)/fault/report.json --status $$status --expect different

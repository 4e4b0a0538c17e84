# Hand-off views

HANDOFF_OUT ?= build/handoff
# The hand-off is of the routed layout that the whole sign-off run judged
HANDOFF_LAYOUT ?= $(FLOW_OUT)
HANDOFF_DB ?= $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_SIGNOFF ?= build/signoff/full
HANDOFF_CONFIG ?= $(SIGNOFF_CONFIG)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SDC := $(HANDOFF_MODES:%=constraints/m13_rx_%.sdc) constraints/m13_rx_shared.sdc
HANDOFF_RUN := $(HANDOFF_OUT)/run
HANDOFF_TOLERANCE ?= 0.010
# The synthesized netlist of the layout, and an ECO's spare report, whose used spares the map marks
HANDOFF_SYNTH ?= $(SYN)/m13_rx.v
HANDOFF_USED ?=
export HANDOFF_OUT HANDOFF_DB

# Keep the run's own copies, extractions and reports for the comparison and the read-back
.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF_RUN)/m13_rx_%.sdc) $(HANDOFF_RUN)/m13_rx_shared.sdc \
	$(HANDOFF_CORNERS:%=$(HANDOFF_RUN)/flow_%.spef) $(HANDOFF_CORNERS:%=$(HANDOFF_RUN)/compare_%_min_flow_worst.rpt)

.PHONY: handoff check-handoff check-handoff-case
handoff: $(HANDOFF_OUT)/manifest.txt

# Stamp the routed layout
# The views are taken from the layout as it stands and never trigger the layout stages, so
# that they always match the database that was signed off.
HANDOFF_INPUTS := $(HANDOFF_DB) $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/final.def \
	$(FLOW_KIT)/dont_use.tcl flow/handoff.tcl flow/settings.tcl flow/common.tcl $(HANDOFF_SDC) \
	$(HANDOFF_SIGNOFF)/report.json $(HANDOFF_CORNERS:%=$(HANDOFF_SIGNOFF)/parasitics/%.spef) \
	$(HANDOFF_LAYOUT)/spare_plan.txt $(HANDOFF_SYNTH) $(HANDOFF_USED) scripts/spare_map.py

$(HANDOFF_RUN)/inputs.sum: FORCE
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs changed"; fi

# Take the extraction that sign-off timed, from a run of this layout alone
$(HANDOFF_RUN)/signoff_run.txt: $(HANDOFF_RUN)/inputs.sum scripts/check_handoff.py
	python3 scripts/check_handoff.py source --run $(HANDOFF_SIGNOFF) --def $(HANDOFF_LAYOUT)/final.def \
	  --config $(HANDOFF_CONFIG) --corners $(HANDOFF_CORNERS) | tee $@

$(HANDOFF_OUT)/spef/m13_rx_%.spef: $(HANDOFF_RUN)/signoff_run.txt
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

# Copy the constraints without driving cells
$(HANDOFF_RUN)/%.sdc: constraints/%.sdc $(HANDOFF_RUN)/inputs.sum
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@echo "handoff: $@ without $$(grep -c '^[[:space:]]*set_driving_cell' $<) driving cell lines"

# Time, model and extract each corner in a session of its own
$(HANDOFF_OUT)/lib/m13_rx_%.lib $(HANDOFF_RUN)/flow_%.spef $(HANDOFF_RUN)/ports_%.rpt: $(HANDOFF_OUT)/spef/m13_rx_%.spef \
		$(HANDOFF_RUN)/m13_rx_func.sdc $(HANDOFF_RUN)/m13_rx_shared.sdc
	@rm -f $(HANDOFF_OUT)/lib/m13_rx_$*.lib
	@echo "handoff: $* started at $$(date +%T)"
	export HANDOFF_STEP=model HANDOFF_MODE=func HANDOFF_CORNER=$*; $(call place_and_route,flow/handoff.tcl,$(HANDOFF_RUN)/$*.log)
	@test -s $(HANDOFF_OUT)/lib/m13_rx_$*.lib || { echo "handoff: $* failed, see $(HANDOFF_RUN)/$*.log"; exit 1; }

# Time and model the shift mode of each corner in a session of its own
# Make takes this rule ahead of the one above for the shift files, because its stem is shorter.
$(HANDOFF_OUT)/lib/m13_rx_shift_%.lib $(HANDOFF_RUN)/ports_shift_%.rpt: $(HANDOFF_OUT)/spef/m13_rx_%.spef \
		$(HANDOFF_RUN)/m13_rx_shift.sdc $(HANDOFF_RUN)/m13_rx_shared.sdc
	@rm -f $(HANDOFF_OUT)/lib/m13_rx_shift_$*.lib
	@echo "handoff: shift mode at $* started at $$(date +%T)"
	export HANDOFF_STEP=model HANDOFF_MODE=shift HANDOFF_CORNER=$*; $(call place_and_route,flow/handoff.tcl,$(HANDOFF_RUN)/shift_$*.log)
	@test -s $(HANDOFF_OUT)/lib/m13_rx_shift_$*.lib || { echo "handoff: shift mode at $* failed, see $(HANDOFF_RUN)/shift_$*.log"; exit 1; }

# Time the worst paths of each corner on both extractions
$(HANDOFF_RUN)/compare_%_min_flow_worst.rpt: $(HANDOFF_RUN)/flow_%.spef $(HANDOFF_OUT)/spef/m13_rx_%.spef
	@rm -f $@
	export HANDOFF_STEP=compare HANDOFF_CORNER=$*; $(call place_and_route,flow/handoff.tcl,$(HANDOFF_RUN)/compare_$*.log)
	@test -s $@ || { echo "handoff: comparison at $* failed, see $(HANDOFF_RUN)/compare_$*.log"; exit 1; }

$(HANDOFF_OUT)/spef_comparison.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_RUN)/compare_%_min_flow_worst.rpt) scripts/check_handoff.py
	python3 scripts/check_handoff.py compare --run-dir $(HANDOFF_RUN) --signoff $(HANDOFF_SIGNOFF) \
	  --corners $(HANDOFF_CORNERS) > $@.new
	mv $@.new $@
	@cat $@

# Write the constraints of each mode after the tree
$(HANDOFF_OUT)/m13_rx_%.sdc: $(HANDOFF_RUN)/inputs.sum $(HANDOFF_OUT)/spef/m13_rx_ss_100C_1v60.spef \
		$(HANDOFF_OUT)/spef/m13_rx_ff_n40C_1v95.spef
	@rm -f $@
	export HANDOFF_STEP=sdc HANDOFF_MODE=$*; $(call place_and_route,flow/handoff.tcl,$(HANDOFF_RUN)/sdc_$*.log)
	@test -s $@ || { echo "handoff: no $@, see $(HANDOFF_RUN)/sdc_$*.log"; exit 1; }

# Write the abstract and the pin order
HANDOFF_BLOCK := $(HANDOFF_OUT)/m13_rx.lef $(HANDOFF_OUT)/m13_rx_pins.txt
$(HANDOFF_BLOCK) &: $(HANDOFF_RUN)/inputs.sum
	@rm -f $(HANDOFF_BLOCK)
	export HANDOFF_STEP=block; $(call place_and_route,flow/handoff.tcl,$(HANDOFF_RUN)/block.log)
	@for file in $(HANDOFF_BLOCK); do test -s $$file || { echo "handoff: no $$file, see $(HANDOFF_RUN)/block.log"; exit 1; }; done

# Copy the netlist, the layout and the cell list
$(HANDOFF_OUT)/m13_rx.v: $(HANDOFF_RUN)/inputs.sum
	cp $(HANDOFF_LAYOUT)/final.v $@

$(HANDOFF_OUT)/m13_rx.gds: $(HANDOFF_RUN)/inputs.sum
	cp $(HANDOFF_LAYOUT)/final.gds $@

# Map the spare cells, and hold them to the plan of the scan stage
$(HANDOFF_OUT)/m13_rx_spares.csv: $(HANDOFF_RUN)/inputs.sum
	python3 scripts/spare_map.py $(HANDOFF_LAYOUT)/final.def --plan $(HANDOFF_LAYOUT)/spare_plan.txt --synth $(HANDOFF_SYNTH) \
	  $(HANDOFF_USED:%=--used %) --out $@.new \
	  | tee $(HANDOFF_RUN)/spare_map.txt
	mv $@.new $@

$(HANDOFF_OUT)/m13_rx_dont_use.tcl: $(HANDOFF_RUN)/inputs.sum
	cp $(FLOW_KIT)/dont_use.tcl $@

# The scripts that derive the cell list from the installed library and check a netlist against it
$(HANDOFF_OUT)/cell_list.py: scripts/cell_list.py
	cp scripts/cell_list.py $@

$(HANDOFF_OUT)/check_cells.py: scripts/check_cells.py
	cp scripts/check_cells.py $@

# Read the views back in a chip-side session
HANDOFF_READBACK = python3 scripts/check_handoff.py readback --views $(1) --rtl rtl/m13_rx.sv --def $(HANDOFF_LAYOUT)/final.def \
	--ports $(HANDOFF_RUN) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --tolerance $(HANDOFF_TOLERANCE) --work $(2)
HANDOFF_VIEWS := $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=shift_%)

$(HANDOFF_OUT)/readback.txt: $(HANDOFF_BLOCK) $(HANDOFF_VIEWS:%=$(HANDOFF_OUT)/lib/m13_rx_%.lib) \
		$(HANDOFF_VIEWS:%=$(HANDOFF_RUN)/ports_%.rpt) $(HANDOFF_SDC) scripts/check_handoff.py scripts/check_handoff.tcl rtl/m13_rx.sv
	$(call HANDOFF_READBACK,$(HANDOFF_OUT),$(HANDOFF_RUN)/readback) | tee $@

check-handoff: $(HANDOFF_OUT)/readback.txt

# The read-back must fail on a LEF that lost a pin, on a Liberty of either mode that lost an arc,
# and on a shift model whose clock-to-output is late
HANDOFF_FAULTS := lef_pin lib_arc shift_arc shift_late

check-handoff-case: $(HANDOFF_OUT)/readback.txt
	@echo "check-handoff-case: the read-back below must fail on each faulty view"
	for fault in $(HANDOFF_FAULTS); do \
	  python3 tests/cases/handoff_faults.py $$fault $(HANDOFF_OUT) $(HANDOFF_RUN)/cases/$$fault > $(HANDOFF_RUN)/cases_$$fault.txt; \
	  cat $(HANDOFF_RUN)/cases_$$fault.txt; \
	  expected=$$(sed -n 's/^fault: expected //p' $(HANDOFF_RUN)/cases_$$fault.txt); \
	  status=0; $(call HANDOFF_READBACK,$(HANDOFF_RUN)/cases/$$fault,$(HANDOFF_RUN)/cases/$$fault/readback) \
	    > $(HANDOFF_RUN)/cases/$$fault/readback.txt 2>&1 || status=$$?; \
	  cat $(HANDOFF_RUN)/cases/$$fault/readback.txt; \
	  if [ $$status -ne 1 ]; then echo "check-handoff-case: the read-back gave exit $$status on the $$fault fault"; exit 1; fi; \
	  grep -qF -- "$$expected" $(HANDOFF_RUN)/cases/$$fault/readback.txt \
	    || { echo "check-handoff-case: the read-back failed on the $$fault fault without naming $$expected"; exit 1; }; \
	done
	@echo "check-handoff-case: the read-back fails on every faulty view, as it must"

# List every view with its size and checksum
HANDOFF_FILES := m13_rx.gds m13_rx.lef m13_rx.v $(HANDOFF_MODES:%=m13_rx_%.sdc) m13_rx_pins.txt m13_rx_spares.csv m13_rx_dont_use.tcl \
	cell_list.py check_cells.py $(HANDOFF_VIEWS:%=lib/m13_rx_%.lib) $(HANDOFF_CORNERS:%=spef/m13_rx_%.spef) \
	spef_comparison.txt readback.txt

$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES:%=$(HANDOFF_OUT)/%)
	{ echo "m13_rx hand-off from $(HANDOFF_DB)"; \
	  echo "database sha256 $$(sha256sum $(HANDOFF_DB) | cut -d' ' -f1)"; \
	  echo "final.def sha256 $$(sha256sum $(HANDOFF_LAYOUT)/final.def | cut -d' ' -f1)"; \
	  echo "parasitics from $(HANDOFF_SIGNOFF), $$(sed -n 's/^summary: //p' $(HANDOFF_RUN)/signoff_run.txt)"; \
	  echo "corners $(HANDOFF_CORNERS)"; echo "modes $(HANDOFF_MODES)"; echo; \
	  cd $(HANDOFF_OUT); for file in $(HANDOFF_FILES); do \
	    printf '%s %12d %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; done; } > $@.new
	mv $@.new $@
	@cat $@

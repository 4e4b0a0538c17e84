# Hand-off views

HANDOFF_OUT ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDC := constraints/m13_rx_func.sdc constraints/m13_rx_shared.sdc
HANDOFF_RUN := $(HANDOFF_OUT)/run
export HANDOFF_OUT

.PHONY: handoff
handoff: $(HANDOFF_OUT)/manifest.txt

# Stamp the routed layout
# The views are taken from the layout as it stands and never trigger the layout stages, so
# that they always match the database that was signed off.
HANDOFF_INPUTS := $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/final.v $(FLOW_OUT)/final.gds $(FLOW_KIT)/dont_use.tcl \
	flow/handoff.tcl flow/settings.tcl flow/common.tcl $(HANDOFF_SDC)

$(HANDOFF_RUN)/inputs.sum: FORCE
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs changed"; fi

# Copy the constraints without driving cells
$(HANDOFF_RUN)/%.sdc: constraints/%.sdc $(HANDOFF_RUN)/inputs.sum
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@echo "handoff: $@ without $$(grep -c '^[[:space:]]*set_driving_cell' $<) driving cell lines"

# Time and extract each corner in a session of its own
$(HANDOFF_OUT)/lib/m13_rx_%.lib $(HANDOFF_OUT)/spef/m13_rx_%.spef: $(HANDOFF_RUN)/inputs.sum $(HANDOFF_SDC:constraints/%=$(HANDOFF_RUN)/%)
	@rm -f $(HANDOFF_OUT)/lib/m13_rx_$*.lib
	@echo "handoff: $* started at $$(date +%T)"
	export HANDOFF_CORNER=$*; $(call place_and_route,flow/handoff.tcl,$(HANDOFF_RUN)/$*.log)
	@test -s $(HANDOFF_OUT)/lib/m13_rx_$*.lib || { echo "handoff: $* failed, see $(HANDOFF_RUN)/$*.log"; exit 1; }

# Write the abstract, the constraints and the pin order
HANDOFF_BLOCK := $(HANDOFF_OUT)/m13_rx.lef $(HANDOFF_OUT)/m13_rx.sdc $(HANDOFF_OUT)/m13_rx_pins.txt
$(HANDOFF_BLOCK) &: $(HANDOFF_RUN)/inputs.sum $(HANDOFF_OUT)/spef/m13_rx_ss_100C_1v60.spef $(HANDOFF_OUT)/spef/m13_rx_ff_n40C_1v95.spef
	@rm -f $(HANDOFF_BLOCK)
	$(call place_and_route,flow/handoff.tcl,$(HANDOFF_RUN)/block.log)
	@for file in $(HANDOFF_BLOCK); do test -s $$file || { echo "handoff: no $$file, see $(HANDOFF_RUN)/block.log"; exit 1; }; done

# Copy the netlist, the layout and the cell list
$(HANDOFF_OUT)/m13_rx.v: $(HANDOFF_RUN)/inputs.sum
	cp $(FLOW_OUT)/final.v $@

$(HANDOFF_OUT)/m13_rx.gds: $(HANDOFF_RUN)/inputs.sum
	cp $(FLOW_OUT)/final.gds $@

$(HANDOFF_OUT)/m13_rx_dont_use.tcl: $(HANDOFF_RUN)/inputs.sum
	cp $(FLOW_KIT)/dont_use.tcl $@

# The script that derives the cell list from the installed library
$(HANDOFF_OUT)/cell_list.py: scripts/cell_list.py
	cp scripts/cell_list.py $@

# List every view with its size and checksum
HANDOFF_FILES := m13_rx.gds m13_rx.lef m13_rx.v m13_rx.sdc m13_rx_pins.txt m13_rx_dont_use.tcl cell_list.py \
	$(HANDOFF_CORNERS:%=lib/m13_rx_%.lib) $(HANDOFF_CORNERS:%=spef/m13_rx_%.spef)

$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES:%=$(HANDOFF_OUT)/%)
	{ echo "m13_rx hand-off from $(FLOW_OUT)/6_final.odb"; \
	  echo "database sha256 $$(sha256sum $(FLOW_OUT)/6_final.odb | cut -d' ' -f1)"; \
	  echo "corners $(HANDOFF_CORNERS)"; echo; \
	  cd $(HANDOFF_OUT); for file in $(HANDOFF_FILES); do \
	    printf '%s %12d %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; done; } > $@.new
	mv $@.new $@
	@cat $@

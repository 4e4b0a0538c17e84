# Functional ECO on the routed layout
#
# The RTL and scripts build build/pnr. An ECO applies the RTL patches of eco/ to a copy of
# the RTL, synthesizes that copy, derives a gate-level patch against the routed netlist and
# applies it to the routed database. With no patch in eco/ the gate-level patch is empty.

ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# RTL files that the patches change
ECO_PATCHED := $(if $(ECO_PATCHES),$(sort $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES))))
ECO_RTL := $(RTL:rtl/%=$(ECO)/rtl/%)
ECO_SYN := $(ECO)/syn
ECO_PNR := $(ECO)/pnr
ECO_STAGE := 9_function
# Instances of the units that the RTL patches change
ECO_UNITS ?= u_ds2_engine. u_buffer_stage.
ECO_LIBERTY := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACROS:%=$(KIT)/%$(SRAM_VIEW))

.PHONY: eco-rtl eco-synth eco-layout

# Patch a copy of the RTL
inputs_eco_rtl = $(RTL) $(ECO_PATCHES) $(wildcard eco/bench.json)
$(ECO)/rtl/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_eco_rtl) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: RTL or patches changed"; fi

$(ECO)/design.json $(ECO_RTL) &: $(ECO)/rtl/inputs.sum design.json eco/eco_design.py
	rm -f $(ECO_RTL)
	cp $(RTL) $(ECO)/rtl/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --no-backup-if-mismatch -p1 -d $(ECO) < $$patch; \
	done
	python3 eco/eco_design.py design.json $(wildcard eco/bench.json) --rtl $(ECO)/rtl --out $(ECO)/design.json

eco-rtl: $(ECO)/design.json

# Synthesize the patched copy with the same script
$(ECO_SYN)/m13_rx.v: private RTL := $(ECO_RTL)
$(ECO_SYN)/m13_rx.v: private SYN := $(ECO_SYN)
$(ECO_SYN)/m13_rx.v: $(ECO)/design.json $(KIT_FILES) $(SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_SYN)
	export SYNTH_OUT=$(ECO_SYN); $(synthesize)
	python3 scripts/check_cells.py $@ --approved $(KIT)/approved.txt | tee $(ECO_SYN)/check_cells.log

eco-synth: $(ECO_SYN)/m13_rx.v

# Derive the gate-level patch against the routed netlist
$(ECO_PNR)/patch.tcl: $(FLOW_OUT)/final.v $(ECO_SYN)/m13_rx.v eco/eco_patch.py
	@mkdir -p $(ECO_PNR)
	python3 eco/eco_patch.py --old $(FLOW_OUT)/final.v --new $(ECO_SYN)/m13_rx.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --hold scan_en=0 --skip 'port:scan_out*' \
	  $(addprefix --scope ,$(ECO_UNITS)) --out $@.new 2>&1 | tee $(ECO_PNR)/patch.log
	mv $@.new $@

# Apply it to the routed database
$(ECO_PNR)/$(ECO_STAGE).odb: $(FLOW_OUT)/6_final.odb $(ECO_PNR)/patch.tcl eco/eco.tcl $(FLOW_SCRIPTS)
	@rm -f $@
	@echo "eco: $(ECO_STAGE) started at $$(date +%T)"
	export ECO_START=$(FLOW_OUT)/6_final.odb ECO_PATCH=$(ECO_PNR)/patch.tcl ECO_TO=$(ECO_STAGE) FLOW_OUT=$(ECO_PNR); \
	  $(call place_and_route,eco/eco.tcl,$(ECO_PNR)/$(ECO_STAGE).log)
	@test -f $@ || { echo "eco: $(ECO_STAGE) failed, see $(ECO_PNR)/$(ECO_STAGE).log"; exit 1; }

$(ECO_PNR)/final.gds: $(ECO_PNR)/$(ECO_STAGE).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py $(ECO_PNR)/final.def $@ \
	  --map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  --lef $(PDK_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  $(foreach master,$(SRAM_MASTERS),--gds $(PDK_REF)/sky130_sram_macros/gds/$(master).gds) \
	  --gds $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds 2>&1 | tee $(ECO_PNR)/gds_merge.log

eco-layout: $(ECO_PNR)/final.gds

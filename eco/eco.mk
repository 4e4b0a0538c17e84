# Functional ECO on the routed layout
#
# The RTL and scripts build the release layout in build/pnr. An ECO applies the RTL patches of
# eco/ to a copy of the RTL and synthesizes that copy. Its gate-level patch (ECO_PATCH), written in
# the types of the spare cells, is mapped onto the spares that build/pnr placed, checked against
# that synthesis and connected on the routed database, and only the changed nets are routed again.
# eco/ holds no patch between ECOs, so the layout targets stop until one is named.

ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# RTL files that the patches change
ECO_PATCHED := $(if $(ECO_PATCHES),$(sort $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES))))
ECO_RTL := $(RTL:rtl/%=$(ECO)/rtl/%)
ECO_SYN := $(ECO)/syn
ECO_PNR := $(ECO)/pnr

.PHONY: eco-rtl eco-synth eco-layout eco-checks signoff-eco handoff-eco check-handoff-case-eco check-cases-eco eco-picture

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

# Metal-only ECO on the routed layout: the patch on its spare cells
# Each stage reruns when the content of its inputs changes, as the layout stages do.
ECO_PATCH ?=
# The patch's own faulty copy for check-cases-eco, and the net that the check must name
ECO_PATCH_FAULT ?=
ECO_PATCH_FAULT_NET ?=
# Spares that a development run found walled in by the route, and nets that its timing asked to buffer
ECO_WALLED := $(wildcard eco/spare_walled.txt)
ECO_FEEDBACK := $(wildcard eco/spare_feedback.txt)
ECO_CONFIG ?= signoff/m13_rx_eco.toml
ECO_TOOLS := eco/netsim.py eco/spare_patch.py $(ECO_PATCH)
ECO_LIBERTY_TT := $(CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export ECO_TOP_LAYER ?= met3
# New buffers where the spares cannot drive a net within the slew limit; empty keeps every cell
ECO_REPAIR_BUFFER ?= buf_4

$(ECO_PNR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $* changed"; fi

# Extraction of the start layout, for the loads that its nets carry
$(ECO_PNR)/stamps/start.sum: eco/start_parasitics.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/final.def
$(ECO_PNR)/start_max.spef: $(ECO_PNR)/stamps/start.sum
	@rm -f $@
	export ECO_START_DEF=$(FLOW_OUT)/final.def ECO_START_SPEF=$@; \
	  $(call place_and_route,eco/start_parasitics.tcl,$(ECO_PNR)/start_parasitics.log)
	@test -f $@ || { echo "eco: the start extraction failed, see $(ECO_PNR)/start_parasitics.log"; exit 1; }

# Map the patch onto the spares, connect them on the routed database, route the changed nets
# with every other wire held, and splice and check the result, leaving out spares whose pins the
# route could not reach
$(ECO_PNR)/stamps/layout.sum: $(ECO_TOOLS) eco/spare_flow.py $(ECO_WALLED) $(ECO_FEEDBACK) eco/spare_eco.tcl eco/spare_route.tcl eco/def_splice.py \
  eco/spare_finish.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def $(ECO_SYN)/m13_rx.v \
  $(ECO_PNR)/start_max.spef
$(ECO_PNR)/final.odb: $(ECO_PNR)/stamps/layout.sum
	@rm -f $@
	@test -n "$(ECO_PATCH)" || { echo "eco: no gate-level patch is named (ECO_PATCH), so there is no ECO to lay out"; exit 1; }
	export ECO_START=$(FLOW_OUT)/6_final.odb; \
	python3 eco/spare_flow.py --out $(ECO_PNR) --layout-command "$(LAYOUT_COMMAND)" $(ECO_WALLED:%=--walled %) \
	  $(if $(ECO_REPAIR_BUFFER),$(ECO_FEEDBACK:%=--feedback-seed %)) -- \
	  --start $(FLOW_OUT)/final.v --start-def $(FLOW_OUT)/final.def --new $(ECO_SYN)/m13_rx.v \
	  --patch $(ECO_PATCH) --liberty $(ECO_LIBERTY_TT) --liberty-slow $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(ECO_REPAIR_BUFFER:%=--repair-buffer %) \
	  --start-spef $(ECO_PNR)/start_max.spef --hold scan_en=0 --hold test_mode=0 2>&1 | tee $(ECO_PNR)/flow.log
	@test -f $@ || { echo "eco: the layout stage failed, see $(ECO_PNR)/flow.log"; exit 1; }
	cp $(FLOW_OUT)/spare_plan.txt $(FLOW_OUT)/scan_chains.txt $(ECO_PNR)/

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py $(ECO_PNR)/final.def $@ \
	  --map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  --lef $(PDK_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  $(foreach master,$(SRAM_MASTERS),--gds $(PDK_REF)/sky130_sram_macros/gds/$(master).gds) \
	  --gds $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds 2>&1 | tee $(ECO_PNR)/gds_merge.log

# Timing of the ECO layout on its own extraction, with the paths through the patch
$(ECO_PNR)/stamps/timing.sum: eco/spare_timing.tcl $(FLOW_SCRIPTS) $(ECO_PNR)/final.odb $(ECO_PNR)/spare_report.txt
$(ECO_PNR)/timing.rpt: $(ECO_PNR)/stamps/timing.sum
	@rm -f $@
	export ECO_DEF=$(ECO_PNR)/final.def ECO_TIMING=$@ ECO_CELLS=$(ECO_PNR)/spare_cells.txt ECO_LONGEST=$(ECO_PNR)/spare_report.txt; \
	  $(call place_and_route,eco/spare_timing.tcl,$(ECO_PNR)/timing.log)
	@test -f $@ || { echo "eco: timing failed, see $(ECO_PNR)/timing.log"; exit 1; }
	head -3 $@

eco-layout: $(ECO_PNR)/final.gds $(ECO_PNR)/timing.rpt

# Gate-level checks on the ECO netlist: outputs after reset, the four-state bench runs, the scan
# shift through every chain with the used spare flops on theirs, hold buffers and clock arrival
ECO_CHECKS := $(BUILD)/checks/eco
ECO_BENCH4_RUNS ?= $(shell python3 -c 'import json; print(" ".join(",".join(w.lstrip("+") for w in p.split()) for p in json.load(open("$(ECO)/design.json"))["bench"]["plusargs"]))' 2>/dev/null)

$(ECO_PNR)/stamps/checks.sum: $(ECO_PNR)/final.odb $(ECO_PNR)/final.v $(ECO)/design.json $(wildcard tb/*.sv tb/*.svh) \
  scripts/xprop_test.py scripts/bench_4state.py scripts/scan_shift_test.py tests/tests.mk
$(ECO_CHECKS)/passed: $(ECO_PNR)/stamps/checks.sum
	@rm -f $@
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(ECO_PNR)/final.v XPROP_OUT=$(ECO_CHECKS)/xprop
	$(MAKE) --no-print-directory check-bench-4state-short BENCH4_DESIGN=$(ECO)/design.json BENCH4_NETLIST=$(ECO_PNR)/final.v \
	  BENCH4_SHORT_OUT=$(ECO_CHECKS)/bench_4state BENCH4_SHORT_RUNS="$(ECO_BENCH4_RUNS)" BENCH4_LIMIT=1800
	$(MAKE) --no-print-directory check-scan check-hold-buffers check-clocks CHECK_PNR=$(ECO_PNR) CHECKS=$(ECO_CHECKS)
	@mkdir -p $(@D) && date > $@

eco-checks: $(ECO_CHECKS)/passed

# Whole sign-off of the ECO level
signoff-eco: $(ECO_PNR)/final.gds $(ECO_PNR)/timing.rpt $(ECO_CHECKS)/passed
	python3 scripts/check_cells.py $(ECO_PNR)/final.v --approved $(KIT)/approved.txt
	@test -f $(ECO_CONFIG) || { echo "eco: no sign-off configuration $(ECO_CONFIG) for an ECO level"; exit 1; }
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco

# Hand-off views of the ECO layout, with the used spares marked in the spare map
ECO_HANDOFF := HANDOFF_LAYOUT=$(ECO_PNR) HANDOFF_DB=$(ECO_PNR)/final.odb HANDOFF_SIGNOFF=$(BUILD)/signoff/eco \
	HANDOFF_CONFIG=$(ECO_CONFIG) HANDOFF_SYNTH=$(ECO_SYN)/m13_rx.v HANDOFF_USED=$(ECO_PNR)/spare_report.txt

handoff-eco:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

check-handoff-case-eco:
	$(MAKE) --no-print-directory check-handoff-case $(ECO_HANDOFF)

# The patch check must fail on a patch with one wrong input
check-cases-eco: $(ECO_PNR)/start_max.spef $(ECO_SYN)/m13_rx.v
	@test -n "$(ECO_PATCH_FAULT)" -a -n "$(ECO_PATCH_FAULT_NET)" \
	  || { echo "check-cases-eco: no faulty patch is named (ECO_PATCH_FAULT, ECO_PATCH_FAULT_NET)"; exit 1; }
	@mkdir -p $(ECO_CHECKS)/cases
	status=0; python3 eco/spare_patch.py --start $(FLOW_OUT)/final.v --start-def $(FLOW_OUT)/final.def --new $(ECO_SYN)/m13_rx.v \
	  --patch $(ECO_PATCH_FAULT) --liberty $(ECO_LIBERTY_TT) --liberty-slow $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --start-spef $(ECO_PNR)/start_max.spef --hold scan_en=0 --hold test_mode=0 --anneal-steps 2000 --assign-rounds 2 \
	  --tcl $(ECO_CHECKS)/cases/connect.tcl --report $(ECO_CHECKS)/cases/report.txt --netlist-out $(ECO_CHECKS)/cases/patch.v \
	  > $(ECO_CHECKS)/cases/patch.log 2>&1 || status=$$?; tail -3 $(ECO_CHECKS)/cases/patch.log; \
	  if [ $$status -ne 1 ]; then echo "check-cases-eco: the patch check passed a patch with a wrong input"; exit 1; fi; \
	  grep -q "mismatch $(ECO_PATCH_FAULT_NET)" $(ECO_CHECKS)/cases/patch.log \
	    || { echo "check-cases-eco: the patch check failed without naming $(ECO_PATCH_FAULT_NET)"; exit 1; }
	@echo "check-cases-eco: the patch check fails on the faulty patch, as it must"

# Picture of the ECO layout with the used spares, the new cells and the changed nets marked
$(ECO_PNR)/layout.png: $(ECO_PNR)/final.odb scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(ECO_PNR)/final.def $@ --width 1200 \
	  --mark-cells $(ECO_PNR)/spare_cells.txt --mark-nets $(ECO_PNR)/patched.nets

eco-picture: $(ECO_PNR)/layout.png

# Nankeen-M13 build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
BUILD := build
KIT := $(BUILD)/kit
SYN := $(BUILD)/syn

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEW := _TT_1p8V_25C.lib

RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)

.PHONY: all kit synth place bench signoff ci check-cell-list check-floorplan FORCE

all: kit synth

# Stage inputs
# Each stage keeps a hash of its inputs in its build folder, rewritten only when the hash
# changes, so that a stage is redone for new content and never for a new date alone.
$(BUILD)/%/inputs.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Cell list and run-time SRAM views
KIT_FILES := $(KIT)/dont_use.txt $(KIT)/approved.txt $(KIT)/npc_padding.txt $(MACROS:%=$(KIT)/%$(SRAM_VIEW)) $(MACROS:%=$(KIT)/%.lef)
inputs_kit = Makefile scripts/cell_list.py scripts/npc_edge_cells.py $(CELLS)/gds/sky130_fd_sc_hd.gds $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(wildcard $(CELLS)/spice/*.spice $(CELLS)/lef/*.lef) \
	$(MACROS:%=$(SRAMS)/lib/%$(SRAM_VIEW)) $(MACROS:%=$(SRAMS)/lef/%.lef)

# The SRAM views lose their 0.04 ns slew limit on address and mask pins, which no cell
# meets at ss, and the SDC sets the limit that holds there instead. Their LEFs carry no
# antenna gate area, so each input pin gets 0.06 um2 to let the router see and repair
# antenna faults on the nets into them.
$(KIT_FILES) &: $(KIT)/inputs.sum
	python3 scripts/cell_list.py --pdk-root $(PDK_ROOT) --out $(KIT) > $(KIT)/cell_list.log
	grep "^cell_list" $(KIT)/cell_list.log
	$(KLAYOUT_PYTHON) scripts/npc_edge_cells.py $(CELLS)/gds/sky130_fd_sc_hd.gds $(KIT)/npc_padding.txt
	for macro in $(MACROS); do \
	    grep -q 'max_transition *: *0\.04 *;' $(SRAMS)/lib/$${macro}$(SRAM_VIEW); \
	    sed '/max_transition *: *0\.04 *;/d' $(SRAMS)/lib/$${macro}$(SRAM_VIEW) > $(KIT)/$${macro}$(SRAM_VIEW); \
	    echo "kit: $(KIT)/$${macro}$(SRAM_VIEW) without the 0.04 ns slew limit"; \
	    sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(SRAMS)/lef/$${macro}.lef > $(KIT)/$${macro}.lef; \
	    echo "kit: $(KIT)/$${macro}.lef with $$(grep -c ANTENNAGATEAREA $(KIT)/$${macro}.lef) input pins given a gate area"; \
	done

kit: $(KIT_FILES)

# Synthesis
inputs_syn = $(RTL) $(SDC) tools/synth.tcl tools/tools.mk scripts/check_cells.py $(KIT_FILES)
$(SYN)/inputs.sum: $(KIT_FILES)

$(SYN)/m13_rx.v: $(SYN)/inputs.sum
	$(synthesize)
	python3 scripts/check_cells.py $@ --approved $(KIT)/approved.txt | tee $(SYN)/check_cells.log

synth: $(SYN)/m13_rx.v

# Layout stages, own checks and equivalence
include flow/flow.mk
include eco/eco.mk
include flow/handoff.mk
-include tests/tests.mk
-include tools/equiv.mk

place: kit synth layout-place

check-cell-list: kit
	status=0; python3 scripts/check_cells.py tests/cases/check_cells_nand4.v --approved $(KIT)/approved.txt \
	    > $(BUILD)/check_cells_bad.log || status=$$?; cat $(BUILD)/check_cells_bad.log; \
	    if [ $$status -ne 1 ]; then echo "check-cell-list: the check passed a netlist that holds a removed cell"; exit 1; fi
	@echo "check-cell-list: the check fails on the bad netlist, as it must"

check-floorplan: layout-check

# Sign-off
SIGNOFF_CONFIG := signoff/m13_rx.toml
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Whole sign-off: the flow to GDS, the project's own checks, then the command
signoff: kit synth layout-finish
	python3 scripts/check_cells.py $(FLOW_OUT)/final.v --approved $(KIT)/approved.txt
	$(MAKE) --no-print-directory check-floorplan checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory check-reset-tree

ci:
	scripts/ci_steps.sh

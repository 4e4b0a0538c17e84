# Layout stages through global placement

FLOW_NETLIST ?= build/syn/m13_rx.v
FLOW_SDC ?= constraints/m13_rx_func.sdc
FLOW_KIT ?= build/kit
FLOW_OUT ?= build/pnr
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc) $(wildcard $(FLOW_KIT)/dont_use.txt)
export FLOW_NETLIST FLOW_SDC FLOW_KIT FLOW_OUT

# Run one stage and fail unless it saved its database, which each stage does last
define run_stage
	@test -n "$(PNR)" || { echo "flow: PNR is not set, so the place-and-route tool is unknown"; exit 1; }
	@mkdir -p $(FLOW_OUT)
	@rm -f $@
	@echo "flow: $(1) started at $$(date +%T)"
	$(call place_and_route,flow/$(1).tcl,$(FLOW_OUT)/$(1).log)
	@test -f $@ || { echo "flow: $(1) failed, see $(FLOW_OUT)/$(1).log"; exit 1; }
	@echo "flow: $(1) ended at $$(date +%T)"
endef

.PHONY: layout-floorplan layout-scan layout-place layout-check layout-picture layout-faults

layout-floorplan: $(FLOW_OUT)/1_floorplan.odb
layout-scan: $(FLOW_OUT)/2_scan.odb
layout-place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST) $(FLOW_SDC)
	$(call run_stage,floorplan)

$(FLOW_OUT)/2_scan.odb: flow/scan.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/1_floorplan.odb
	$(call run_stage,scan)

$(FLOW_OUT)/3_place.odb: flow/place.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/2_scan.odb
	$(call run_stage,place)

layout-check: $(FLOW_OUT)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_OUT)/3_place.def

layout-picture: $(FLOW_OUT)/3_place.odb
	python3 scripts/layout_picture.py $(FLOW_OUT)/3_place.def $(FLOW_OUT)/3_place.png

layout-faults: $(FLOW_OUT)/3_place.odb
	python3 tests/cases/floorplan_faults.py $(FLOW_OUT)/3_place.def

# Project checks beyond sign-off

CHECKS := build/checks
CHECK_PNR ?= $(or $(FLOW_OUT),build/pnr)

# Latest layout stage present, unless named on the command line
CHECK_ODB ?= $(lastword $(wildcard $(addprefix $(CHECK_PNR)/,3_place.odb 4_cts.odb 5_route.odb final.odb)))
CHECK_DEF ?= $(lastword $(wildcard $(addprefix $(CHECK_PNR)/,3_place.def 4_cts.def 5_route.def final.def)))

.PHONY: check-reset-tree checks check-sram-gate check-sram-gate-mutants check-sram-capture check-scan check-xprop check-bench-4state check-bench-4state-short check-hold-buffers check-clocks check-cases measure-drain

checks: check-sram-gate check-sram-gate-mutants check-sram-capture check-xprop check-bench-4state check-scan check-hold-buffers check-clocks

# SRAM port clocks: edges only in cycles that use a port, and the read data held while stopped
SRAM_GATE_OUT ?= $(CHECKS)/sram_gate
SRAM_GATE_WRAPPER ?= rtl/m13_sram_32x512.sv

check-sram-gate:
	@mkdir -p $(SRAM_GATE_OUT)
	printf '%s\n' tests/sram_gate_tb.sv tests/models/sdlclkp_model.v tb/models/m13_sram_model.v rtl/m13_clock_gate.sv \
	  $(SRAM_GATE_WRAPPER) > $(SRAM_GATE_OUT)/files.f
	rm -f $(SRAM_GATE_OUT)/sim.log
	$(call simulate_pinned,$(SRAM_GATE_OUT)/files.f,sram_gate_tb,1,$(SRAM_GATE_OUT)/sim.log) \
	  || echo "simulator exit $$?" >> $(SRAM_GATE_OUT)/sim.log
	@if grep -q "^sram_gate: PASS" $(SRAM_GATE_OUT)/sim.log && ! grep -qi "error\|FAIL\|simulator exit" $(SRAM_GATE_OUT)/sim.log; then \
	  echo "check-sram-gate: PASS"; \
	else \
	  echo "check-sram-gate: FAIL, see $(SRAM_GATE_OUT)/sim.log"; exit 1; \
	fi

# Sign-off's mutant 7 inverts the read port's rd_en_q in the 32x512 wrapper. It changes the
# macro's clock only in cycles with the port unselected, which the top's ports never show, so
# the locked bench cannot catch it. The gate test must fail on it, and on the write port's twin.
SRAM_GATE_MUTANTS_OUT ?= $(CHECKS)/sram_gate_mutants

check-sram-gate-mutants:
	@mkdir -p $(SRAM_GATE_MUTANTS_OUT)
	for port in rd wr; do \
	  mutant=$(SRAM_GATE_MUTANTS_OUT)/$${port}_en_q/m13_sram_32x512.sv; mkdir -p $$(dirname $$mutant); \
	  sed "s/($${port}_en | $${port}_en_q | ~rst_n)/($${port}_en | ~$${port}_en_q | ~rst_n)/" rtl/m13_sram_32x512.sv > $$mutant; \
	  if cmp -s rtl/m13_sram_32x512.sv $$mutant; then echo "check-sram-gate-mutants: no $${port}_en_q enable in the wrapper"; exit 1; fi; \
	  status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-sram-gate SRAM_GATE_OUT=$$(dirname $$mutant)/run \
	    SRAM_GATE_WRAPPER=$$mutant > $$(dirname $$mutant)/check.log 2>&1 || status=$$?; \
	  grep -c "^sram_gate: FAIL" $$(dirname $$mutant)/run/sim.log | sed "s/^/check-sram-gate-mutants: $${port}_en_q inverted, failures: /"; \
	  if [ $$status -eq 0 ]; then echo "check-sram-gate-mutants: the gate test passed $${port}_en_q inverted"; exit 1; fi; \
	  grep -q "^sram_gate: FAIL" $$(dirname $$mutant)/run/sim.log \
	    || { echo "check-sram-gate-mutants: the gate test stopped on $${port}_en_q inverted without a failure of its own"; exit 1; }; \
	done
	@echo "check-sram-gate-mutants: PASS, the gate test fails on both port-enable inversions"

# The design uses SRAM read data only in its capture cycles: the bench in four states with
# wrappers whose read data is unknown in every other cycle, every run of the bench unless named
SRAM_CAPTURE_OUT ?= $(CHECKS)/sram_capture
SRAM_CAPTURE_RUNS ?=
SRAM_CAPTURE_FAULT ?=
SRAM_WRAPPERS := rtl/m13_sram_32x512.sv rtl/m13_sram_32x256.sv rtl/m13_sram_8x1024.sv

check-sram-capture:
	for wrapper in $(SRAM_WRAPPERS); do \
	  python3 scripts/sram_capture_variant.py $$wrapper $(SRAM_CAPTURE_OUT)/wrappers/$$(basename $$wrapper) $(SRAM_CAPTURE_FAULT:%=--late); \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bench-4state-short BENCH4_SHORT_OUT=$(SRAM_CAPTURE_OUT)/runs \
	  BENCH4_SHORT_RUNS="$(SRAM_CAPTURE_RUNS)" BENCH4_LIMIT=1200 \
	  BENCH4_SWAP="$(foreach wrapper,$(SRAM_WRAPPERS),$(wrapper)=$(SRAM_CAPTURE_OUT)/wrappers/$(notdir $(wrapper)))"

# Unknown outputs after reset, on the RTL
XPROP_SEED ?= 1
XPROP_SWAP ?=
XPROP_OUT ?= $(CHECKS)/xprop
# A gate-level netlist to run in place of the RTL
XPROP_NETLIST ?=

check-xprop:
	python3 scripts/xprop_test.py prepare --out $(XPROP_OUT) $(XPROP_SWAP:%=--swap %) $(XPROP_NETLIST:%=--netlist %)
	$(call simulate_pinned,$(XPROP_OUT)/files.f,xprop_tb,$(XPROP_SEED),$(XPROP_OUT)/sim.log) \
	  || echo "simulator exit $$?" >> $(XPROP_OUT)/sim.log
	python3 scripts/xprop_test.py judge $(XPROP_OUT)/sim.log

# The testbench in four states
BENCH4_OUT ?= $(CHECKS)/bench_4state
BENCH4_SEEDS ?= 1 2
BENCH4_SHORT_OUT ?= $(CHECKS)/bench_4state_short
BENCH4_SHORT_RUNS ?= test=core_reset,ring_reset,rdi test=backpressure,queue_drain,e3_hunt_miss,e3_hunt_pairs,rdi

# Faulty copies of a source and a folder of include files ahead of tb/, for check-cases
BENCH4_SWAP ?=
BENCH4_INC ?=
# The design description of the bench and its runs, and a gate-level netlist in place of its RTL
BENCH4_DESIGN ?= design.json
BENCH4_NETLIST ?=
BENCH4_LIMIT ?= 600

# Run each listed run in turn, then judge them all: output folder, seeds, runs (all when empty)
define bench_4state
	python3 scripts/bench_4state.py prepare --out $(1) --seeds $(2) $(addprefix --run ,$(3)) \
	  --design $(BENCH4_DESIGN) $(BENCH4_NETLIST:%=--netlist %) $(BENCH4_SWAP:%=--swap %) $(BENCH4_INC:%=--inc %)
	while read -r -u 3 stem seed top name plusargs; do \
	  echo "bench_4state: $$name seed $$seed starts"; \
	  start=$$SECONDS; \
	  $(call simulate_run,$(1)/files.f,$$top,$$seed,$(1)/$$stem.log,$$plusargs,$(BENCH4_LIMIT)) \
	    || echo "simulator exit $$?" >> $(1)/$$stem.log; \
	  python3 scripts/bench_4state.py report --out $(1) --run $$stem --seconds $$((SECONDS - start)); \
	done 3< $(1)/runs.txt
	python3 scripts/bench_4state.py judge --out $(1)
endef

check-bench-4state:
	$(call bench_4state,$(BENCH4_OUT),$(BENCH4_SEEDS),)

check-bench-4state-short:
	$(call bench_4state,$(BENCH4_SHORT_OUT),1,$(BENCH4_SHORT_RUNS))

# Queue drain: every queue full, then the time to the last byte queued at ds1_ready's return, on
# twelve DS3 lines and with one disabled or rewritten to E3 in the stall, one run at a time
DRAIN_OUT ?= $(CHECKS)/drain
DRAIN_SEED ?= 1
DRAIN_LIMIT ?= 300
# A gate-level netlist to run in place of the RTL
DRAIN_NETLIST ?=
DRAIN_RUNS ?= \
  all:0:3600 all:1:4000 all:2:4400 all:3:4800 all:4:5200 all:5:3600 \
  all:6:4000 all:7:4400 all:8:4800 all:9:5200 all:10:3600 \
  $(foreach phase,0 1 2 4 5 6 7 8 9 10 11,disable:$(phase):4000:11:3700) disable:3:6000:11:5700 \
  $(foreach line,0 5 8,$(foreach phase,0 1 2,disable:$(phase):4000:$(line):3700)) \
  $(foreach line,11 5,$(foreach phase,0 1,e3:$(phase):8000:$(line):2900 e3:$(phase):4000:$(line):3600)) \
  e3:2:20000:11:2900 e3:3:24000:11:2900 e3:4:35000:11:2900 \
  $(foreach phase,5 6 7 8,e3:$(phase):45000:11:2900) e3:7:45000:5:2900 e3:9:60000:11:2900 \
  $(foreach phase,9 10 11,e3:$(phase):60000:11:3300)

measure-drain:
	python3 scripts/drain_table.py prepare --out $(DRAIN_OUT) $(DRAIN_NETLIST:%=--netlist %) $(DRAIN_RUNS)
	while read -r -u 3 stem top plusargs; do \
	  echo "measure-drain: $$stem starts"; \
	  start=$$SECONDS; \
	  $(call simulate_run,$(DRAIN_OUT)/files.f,$$top,$(DRAIN_SEED),$(DRAIN_OUT)/$$stem.log,$$plusargs,$(DRAIN_LIMIT)) \
	    || echo "simulator exit $$?" >> $(DRAIN_OUT)/$$stem.log; \
	  python3 scripts/drain_table.py report --out $(DRAIN_OUT) --run $$stem --seconds $$((SECONDS - start)); \
	done 3< $(DRAIN_OUT)/runs.txt
	python3 scripts/drain_table.py table --out $(DRAIN_OUT)

# Scan shift on the stitched netlist
SCAN_DB ?= $(CHECK_ODB)
SCAN_CHAINS ?= $(CHECK_PNR)/scan_chains.txt
SCAN_OUT ?= $(CHECKS)/scan
SCAN_NETLIST ?= $(SCAN_OUT)/m13_rx_stitched.v
SCAN_WRITE ?= 1
SCAN_SEED ?= 1

check-scan:
	@test -n "$(SCAN_DB)" || { echo "check-scan: no layout database in $(CHECK_PNR)"; exit 1; }
	@mkdir -p $(SCAN_OUT)
	@echo "check-scan: netlist of $(SCAN_DB)"
	if [ "$(SCAN_WRITE)" = 1 ]; then \
	  NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(SCAN_NETLIST) \
	    $(call place_and_route,flow/write_netlist.tcl,$(SCAN_OUT)/write_netlist.log); \
	fi
	python3 scripts/scan_shift_test.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --seed $(SCAN_SEED) --out $(SCAN_OUT)
	$(call simulate_pinned,$(SCAN_OUT)/files.f,scan_shift_tb,$(SCAN_SEED),$(SCAN_OUT)/sim.log) \
	  || echo "simulator exit $$?" >> $(SCAN_OUT)/sim.log
	python3 scripts/scan_shift_test.py judge $(SCAN_OUT)/sim.log --chains $(SCAN_CHAINS)

# Hold buffer area
HOLD_DEF ?= $(CHECK_DEF)

check-hold-buffers:
	@test -n "$(HOLD_DEF)" || { echo "check-hold-buffers: no layout DEF in $(CHECK_PNR)"; exit 1; }
	python3 scripts/check_hold_buffers.py $(HOLD_DEF)

# Clock arrival at the port registers and SRAM clock pins, at both corners
CLOCK_DB ?= $(lastword $(wildcard $(addprefix $(CHECK_PNR)/,4_cts.odb 5_route.odb final.odb)))
CLOCK_OUT ?= $(CHECKS)/clocks
CLOCK_CORNERS ?= slow fast

check-clocks:
	@test -n "$(CLOCK_DB)" || { echo "check-clocks: no database with a clock tree in $(CHECK_PNR)"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCK_OUT)/clock_report_$$corner.txt; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_OUT)/clock_report_$$corner.txt \
	    $(call place_and_route,flow/clock_report.tcl,$(CLOCK_OUT)/clock_report_$$corner.log); \
	done
	python3 scripts/check_clock_report.py $(CLOCK_CORNERS:%=$(CLOCK_OUT)/clock_report_%.txt)

# Each check must fail on its faulty input
check-cases:
	@echo "check-cases: each check below must fail"
	mkdir -p $(CHECKS)/cases
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-sram-capture SRAM_CAPTURE_OUT=$(CHECKS)/cases/sram_capture \
	  SRAM_CAPTURE_FAULT=1 SRAM_CAPTURE_RUNS=test=workload,rdi > $(CHECKS)/cases/sram_capture.log 2>&1 || status=$$?; \
	  grep "^bench_4state: .*\(FAIL\|failed\)" $(CHECKS)/cases/sram_capture.log; \
	  if [ $$status -eq 0 ]; then echo "check-cases: the capture check passed read data kept a cycle late"; exit 1; fi
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-sram-gate SRAM_GATE_OUT=$(CHECKS)/cases/sram_gate \
	  SRAM_GATE_WRAPPER=tests/cases/sram_gate_no_idle_edge.sv > $(CHECKS)/cases/sram_gate.log 2>&1 || status=$$?; \
	  grep "^sram_gate: FAIL\|check-sram-gate" $(CHECKS)/cases/sram_gate.log; \
	  if [ $$status -eq 0 ]; then echo "check-cases: the SRAM gate test passed a write port that stops without an idle edge"; exit 1; fi; \
	  grep -q "read and write of address 9" $(CHECKS)/cases/sram_gate/sim.log \
	    || { echo "check-cases: the SRAM gate test failed without the model's collision at address 9"; exit 1; }
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-xprop XPROP_OUT=$(CHECKS)/cases/xprop \
	  XPROP_SWAP=rtl/m13_reset_sync.sv=tests/cases/xprop_reset_sync_stuck.sv
	mkdir -p $(CHECKS)/cases/bench_4state
	for fault in assert_reset release_late; do \
	  folder=$(CHECKS)/cases/bench_4state/$$fault; \
	  python3 tests/cases/bench_4state_faults.py $$fault $$folder > $$folder.txt; \
	  cat $$folder.txt; \
	  swap=$$(sed -n 's/^fault: swap //p' $$folder.txt); \
	  inc=$$(sed -n 's/^fault: inc *//p' $$folder.txt); \
	  expected=$$(sed -n 's/^fault: expected //p' $$folder.txt); \
	  status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bench-4state-short \
	    BENCH4_SHORT_OUT=$$folder/runs BENCH4_SWAP="$$swap" BENCH4_INC="$$inc" > $$folder/check.log 2>&1 || status=$$?; \
	  grep "^bench_4state:" $$folder/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-cases: the four-state bench passed the $$fault fault"; exit 1; fi; \
	  grep -qF -- "$$expected" $$folder/check.log \
	    || { echo "check-cases: the four-state bench failed on the $$fault fault without '$$expected'"; exit 1; }; \
	done
	@test -f $(SCAN_OUT)/m13_rx_stitched.v || { echo "check-cases: run check-scan first"; exit 1; }
	python3 tests/cases/scan_skip_flop.py $(SCAN_OUT)/m13_rx_stitched.v $(SCAN_CHAINS) $(CHECKS)/cases/scan/m13_rx_stitched.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan SCAN_WRITE=0 SCAN_OUT=$(CHECKS)/cases/scan
	! python3 scripts/check_hold_buffers.py tests/cases/hold_buffers_heavy.def
	! python3 scripts/check_clock_report.py tests/cases/clock_report_late_sram.txt
	python3 tests/cases/spare_faults.py $(CHECK_PNR)/final.def $(CHECK_PNR)/spare_plan.txt $(CHECKS)/cases/spares/final.def \
	  | tee $(CHECKS)/cases/spares.txt
	status=0; python3 scripts/spare_map.py $(CHECKS)/cases/spares/final.def --plan $(CHECK_PNR)/spare_plan.txt --synth $(SYN)/m13_rx.v \
	  --out $(CHECKS)/cases/spares/map.csv > $(CHECKS)/cases/spares/map.txt || status=$$?; cat $(CHECKS)/cases/spares/map.txt; \
	  if [ $$status -ne 1 ]; then echo "check-cases: the spare map passed a layout that lost a spare flop and a strong buffer"; exit 1; fi; \
	  sed -n 's/^fault: expected //p' $(CHECKS)/cases/spares.txt | while read -r expected; do \
	    grep -qF -- "$$expected" $(CHECKS)/cases/spares/map.txt \
	      || { echo "check-cases: the spare map failed without '$$expected'"; exit 1; }; \
	  done
	@mkdir -p $(CHECKS)/cases/reset
	status=0; export RESET_DB=$(CHECK_PNR)/6_final.odb RESET_CORNER=slow RESET_MODE=func \
	  RESET_SPEF=$(RESET_PARASITICS)/ss_100C_1v60.spef RESET_SDC=tests/cases/reset_ds1_late.sdc \
	  RESET_REPORT=$(CHECKS)/cases/reset/report.txt; \
	  $(call place_and_route,flow/reset_report.tcl,$(CHECKS)/cases/reset/report.log) > /dev/null || status=$$?; \
	  cat $(CHECKS)/cases/reset/report.txt; \
	  if [ $$status -eq 0 ]; then echo "check-cases: the reset report passed a DS1 budget that leaves no time for the reset"; exit 1; fi; \
	  grep -q "reset assertion at the ds1_\* ports, worst slack -" $(CHECKS)/cases/reset/report.txt \
	    || { echo "check-cases: the reset report failed without a negative slack at the DS1 ports"; exit 1; }
	@echo "check-cases: every check failed on its faulty input"

# Reset trees in both modes at both corners, on the sign-off's extraction of the final layout
RESET_OUT ?= $(CHECKS)/reset
RESET_PARASITICS ?= $(BUILD)/signoff/full/parasitics

check-reset-tree:
	@mkdir -p $(RESET_OUT)
	for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) view=ss_100C_1v60 ;; fast) view=ff_n40C_1v95 ;; esac; \
	  export RESET_DB=$(CHECK_PNR)/6_final.odb RESET_CORNER=$$corner RESET_MODE=$$mode \
	    RESET_SPEF=$(RESET_PARASITICS)/$$view.spef RESET_REPORT=$(RESET_OUT)/reset_$${mode}_$$view.txt; \
	  $(call place_and_route,flow/reset_report.tcl,$(RESET_OUT)/reset_$${mode}_$$view.log) > /dev/null; \
	  test -s $(RESET_OUT)/reset_$${mode}_$$view.txt || { echo "check-reset-tree: no report for $$mode at $$view"; exit 1; }; \
	done; done
	cat $(RESET_OUT)/reset_*.txt

# Tool commands for the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 4

TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -1; done)

# Synthesis: the script takes the RTL files as its words
define synthesize
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(RTL) 2>&1 | tee $(SYN)/synth.log
endef

# Layout: a Tcl script on OpenROAD's command line, also as a command for scripts that run
# several layout steps, with the script last
LAYOUT_COMMAND = $(PNR) -no_init -threads $(THREADS) -exit

define place_and_route
	$(PNR) -no_init -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)
endef

# Simulation: a file list, compiled and run at once
define simulate
	$(SIM) sim -f $(1) --top $(2) --seed $(3) 2>&1 | tee $(4)
endef

# Equivalence: one job file
define prove
	$(EQUIV) --config $(1) 2>&1 | tee $(2)
endef

# Simulation on THREADS threads, for the project's own checks
define simulate_pinned
	$(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3) 2>&1 | tee $(4)
endef

# One bench run on THREADS threads, its plusargs last, its output in the log alone and its
# wall time limited to $(6) seconds
define simulate_run
	timeout $(6) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1
endef

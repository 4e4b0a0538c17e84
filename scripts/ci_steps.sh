#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one step and keep its log
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Sign-off passes with PASS, OPEN or PARTIAL, all exit 0
step model python3 model/test_model.py
step kit make kit
step cell_list_fails_on_bad_input make check-cell-list
step sram_gate make check-sram-gate
step sram_gate_fails_on_bad_input bash -c '! make check-sram-gate SRAM_GATE_OUT=build/checks/cases/sram_gate SRAM_GATE_WRAPPER=tests/cases/sram_gate_no_idle_edge.sv'
step sram_gate_mutants make check-sram-gate-mutants
step sram_capture make check-sram-capture
step sram_capture_fails_on_bad_input bash -c '! make check-sram-capture SRAM_CAPTURE_OUT=build/checks/cases/sram_capture SRAM_CAPTURE_FAULT=1 SRAM_CAPTURE_RUNS=test=workload,rdi'
step signoff_function signoff run signoff/m13_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step place make place
step floorplan make check-floorplan
step spare_map python3 scripts/spare_map.py build/pnr/3_place.def --plan build/pnr/spare_plan.txt --synth build/syn/m13_rx.v --out build/ci/spares.csv
step equivalence make equivalence
step placed_cells python3 scripts/check_cells.py build/equiv/m13_rx_placed.v --approved build/kit/approved.txt
step xprop make check-xprop
step bench_4state make check-bench-4state-short
step scan_shift make check-scan
step signoff_early signoff run signoff/m13_rx.toml --early build/pnr/3_place.def --out build/signoff/ci_early

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failed_steps=""

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Write the seven-layer kit, whose extraction rules the sign-off configuration names
step kit make kit

# Judge the sources, the testbench, coverage and mutants
step function signoff run signoff/azulite_hle.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Build through placement and hold it to the constraints, the RTL and the targets
step flow make flow-ci

# Shift through every chain and reset from unknown state
step scan-sim make scan-sim
step xcheck make xcheck

# Change scan_en in the low phase of clk_core in shift mode, on the RTL
step scan-enable-phase make scan-enable-phase

# Hold the lookup rate to the slower clock as the phase drifts, and at 1:1 with late synchronizers
step throughput make throughput

# See every own check fail on its bad input
step checks-fail make -k checks-fail

# Prove the bank's compare gate mutant equal to the RTL, and see the proof fail on a closed gate
step mutant-proof make mutant-proof

if [ $failed -ne 0 ]; then
    echo "ci: failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0

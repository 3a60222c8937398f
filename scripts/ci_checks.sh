#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Checks of every landing, with a closing count
# ============================================================================

set -uo pipefail

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "==== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "==== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Sign-off groups on the sources: lock, design, bench, coverage, mutants
step function make check-function

# Synthesis, then the flow through global placement with its own checks
step synthesis make synth
step placement make place
step flow-checks make check-place

# Equivalence of the placed netlist with the RTL
step equivalence make equiv EQ_NETLIST=build/zsc/place/zsc.v

# Constraints and taps of the placed design
step early make check-early

# Floorplan and scan targets, and the check's response to a bad floorplan
step floorplan make check-floorplan

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

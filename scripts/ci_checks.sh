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

# Synthesis, then the flow through placement and scan stitching with its own
# checks
step synthesis make synth
step placement make stitch
step flow-checks make check-place

# Equivalence of the stitched netlist with the RTL, scan outputs aside
step equivalence make equiv EQ_NETLIST=build/zsc/stitch/zsc.v EQ_DROP=scan_out

# Constraints of the stitched layout
step early make check-early

# Floorplan and scan targets, and the checks' response to a bad floorplan
# and to a synchronizer that cannot be paired
step floorplan make check-floorplan
step sync-pairs make check-sync-pairs

# Scan shift through every chain, and a broken chain it must find
step scan make scan-check

# No control output unknown after reset, on RTL and netlist, and a lost
# reset it must find
step xcheck make xcheck

# Fault testbenches on the RTL of releases 3.1 and 3.2, where those of the
# faults that the next release mends must fail
step review-3.1 make review-cases-3.1
step review-3.2 make review-cases-3.2

# Release 3.3's patched RTL: the sign-off groups on its sources, the
# record-loss testbench, which release 3.0's RTL must fail, the 120 frames at
# the link budget, the crossing reset, which release 3.1's RTL must fail,
# and the fault testbenches against the listed misses
step eco-function make eco-check-function
step record-loss make sim-record-loss sim-record-loss-3.0 sim-record-envelope sim-record-envelope-further
step config-cdc make sim-config-cdc sim-config-cdc-3.1
step model-trace make model-trace
step eco-review make review-cases RTL_DIR=build/eco/rtl REVIEW_BUILD=build/sim_review_3.3

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

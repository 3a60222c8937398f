#!/usr/bin/env bash
# ============================================================================
# require.sh
# Fails when a tool of the flow is missing
# ============================================================================

status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status

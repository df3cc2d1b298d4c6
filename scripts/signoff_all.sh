#!/usr/bin/env bash
# ==========================================================================
# signoff_all.sh : every level to GDS, then sign-off and own scripts
# ==========================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
failures=()

# --------------------------------------------------------------------------
# One step: a name and a command, logged under build/signoff_all
# --------------------------------------------------------------------------

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log"
    fi
    grep -E "^SIGNOFF " "$log" | tail -n 1
}

# --------------------------------------------------------------------------
# Partition, then the top on the partition's routed views
# --------------------------------------------------------------------------

# A level that fails to build stops the steps that need it, so each build
# step gates its sign-off
step eth_port_gds    make eth_port-final eth_port-final-views FLOW_THREADS="$THREADS"
step top_gds         make ipoib_bridge-final FLOW_THREADS="$THREADS"

# --------------------------------------------------------------------------
# Sign-off of every level, partition first
# --------------------------------------------------------------------------

step signoff_eth_port     signoff run signoff/eth_port.toml -j "$THREADS" --out build/signoff/eth_port
step signoff_ipoib_bridge signoff run signoff/ipoib_bridge.toml -j "$THREADS" --out build/signoff/ipoib_bridge

# --------------------------------------------------------------------------
# Own scripts
# --------------------------------------------------------------------------

step scan_shift      make scan-shift SCAN_STAGE=final FLOW_THREADS="$THREADS"
step reset_x         make reset-x
step measure         make measure

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

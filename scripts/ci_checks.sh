#!/usr/bin/env bash
# ==========================================================================
# ci_checks.sh : the checks of every landing
# ==========================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# --------------------------------------------------------------------------
# One step: a name and a command, logged under build/ci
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
        tail -n 25 "$log"
    fi
    grep -E "^SIGNOFF " "$log" | tail -n 1
}

# --------------------------------------------------------------------------
# Lock, design and bench of both levels
# --------------------------------------------------------------------------

step lock            signoff lock
step eth_port_func   signoff run signoff/eth_port.toml -j "$THREADS" --only lock,design,bench,mutants --out "$out/signoff_eth_port"
step top_func        signoff run signoff/ipoib_bridge.toml -j "$THREADS" --only lock,design,bench,mutants --out "$out/signoff_ipoib_bridge"

# --------------------------------------------------------------------------
# Coverage of both levels
# --------------------------------------------------------------------------

step coverage_port   signoff run signoff/eth_port.toml -j "$THREADS" --only coverage --out "$out/coverage_eth_port"
step coverage_top    signoff run signoff/ipoib_bridge.toml -j "$THREADS" --only coverage --out "$out/coverage_ipoib_bridge"

# --------------------------------------------------------------------------
# Own unit tests and the flow through global placement
# --------------------------------------------------------------------------

step unit            make unit
step flow_place      make ci-flow FLOW_THREADS="$THREADS"
step partition_views make eth_port-views FLOW_THREADS="$THREADS"
step floorplan       make check-floorplan
step floorplan_fault make check-floorplan-fault
step scan_fault      make check-scan-fault
step scan_shift      make scan-shift-eth_port FLOW_THREADS="$THREADS"
step scan_shift_bad  make scan-shift-fault FLOW_THREADS="$THREADS"

# --------------------------------------------------------------------------
# Early sign-off of every level
# --------------------------------------------------------------------------

step early_eth_port  signoff run signoff/eth_port.toml -j "$THREADS" --early build/eth_port/5_stitch.odb --out "$out/early_eth_port"
step top_synth       make ipoib_bridge-synth FLOW_THREADS="$THREADS"
step early_top       signoff run signoff/ipoib_bridge.toml -j "$THREADS" -D partition_views=build/eth_port/views --early build/ipoib_bridge/1_synth.v --out "$out/early_ipoib_bridge"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

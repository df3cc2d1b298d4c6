#!/usr/bin/env bash
# ==========================================================================
# ci_checks.sh : the checks of every landing
# ==========================================================================

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

# --------------------------------------------------------------------------
# One step: a name and a command, logged under build/ci. Each step leaves
# its verdict in build/ci/NAME.verdict, so that groups can run side by side
# and the summary reads them all at the end.
# --------------------------------------------------------------------------

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "passed $((SECONDS - start))" >"$out/$name.verdict"
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        echo "FAILED $((SECONDS - start))" >"$out/$name.verdict"
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
    grep -E "^SIGNOFF " "$log" | tail -n 1
}

# Every step the run must report on, in order
STEPS=(lock eth_port_func coverage_port top_func coverage_top unit page_store_fault reset_x reset_x_fault flow_place
       early_eth_port partition_views floorplan floorplan_fault scan_fault
       scan_shift scan_shift_bad top_synth early_top bumps bumps_fault)
rm -f "$out"/*.verdict

# --------------------------------------------------------------------------
# Groups, run side by side on about 15 threads. The flow steps share make
# stamps, so they run one after another in a group of their own.
# --------------------------------------------------------------------------

# Function of the partition: lock, bench with mutants, then coverage
group_port() {
    step lock            signoff lock
    step eth_port_func   signoff run signoff/eth_port.toml -j 3 --only lock,design,bench,mutants --out "$out/signoff_eth_port"
    step coverage_port   signoff run signoff/eth_port.toml -j 2 --only coverage --out "$out/coverage_eth_port"
}

# Function of the top: bench with mutants, the longest group
group_top() {
    step top_func        signoff run signoff/ipoib_bridge.toml -j 5 --only lock,design,bench,mutants --out "$out/signoff_ipoib_bridge"
}

group_top_coverage() {
    step coverage_top    signoff run signoff/ipoib_bridge.toml -j 2 --only coverage --out "$out/coverage_ipoib_bridge"
}

# The page store's unit bench on a copy of the pool that refills one
# prefetch register a cycle: its refill check must fail. Built beside the
# unit group, since each build of that bench takes minutes.
group_store_fault() {
    step page_store_fault make unit-page-store-fault
}

# Own unit tests, compiled one after another
group_unit() {
    step unit            make unit
    step reset_x         make reset-x
    step reset_x_fault   make reset-x-fault
    step bumps           python3 scripts/bumps.py --die 369.792 380.16 --compare signoff/ipoib_bridge.toml
    step bumps_fault     bash -c '! python3 scripts/bumps.py --die 369.792 30 --check'
}

# The flow through global placement, its checks, the partition's early
# sign-off beside the views, then the top's synthesis and early sign-off
group_flow() {
    local threads=4
    step flow_place      make ci-flow FLOW_THREADS="$threads"
    step early_eth_port  signoff run signoff/eth_port.toml -j 1 --early build/eth_port/5_stitch.odb --out "$out/early_eth_port" &
    local early=$!
    step partition_views make eth_port-views FLOW_THREADS="$threads"
    step floorplan       make check-floorplan
    step floorplan_fault make check-floorplan-fault
    step scan_fault      make check-scan-fault
    step scan_shift      make scan-shift-eth_port FLOW_THREADS="$threads"
    step scan_shift_bad  make scan-shift-fault FLOW_THREADS="$threads"
    step top_synth       make ipoib_bridge-synth FLOW_THREADS="$threads"
    wait "$early"
    step early_top       signoff run signoff/ipoib_bridge.toml -j "$threads" -D partition_views=build/eth_port/views --early build/ipoib_bridge/1_synth.v --out "$out/early_ipoib_bridge"
}

group_port         >"$out/group_port.txt" 2>&1 &
group_top          >"$out/group_top.txt" 2>&1 &
group_top_coverage >"$out/group_top_coverage.txt" 2>&1 &
group_unit         >"$out/group_unit.txt" 2>&1 &
group_store_fault  >"$out/group_store_fault.txt" 2>&1 &
group_flow         >"$out/group_flow.txt" 2>&1 &
wait

for group in port top top_coverage unit store_fault flow; do
    cat "$out/group_$group.txt"
done

# --------------------------------------------------------------------------
# Summary: a step without a verdict did not run and counts as failed
# --------------------------------------------------------------------------

passed=0
failed=0
echo
for name in "${STEPS[@]}"; do
    verdict=$(cut -d' ' -f1 "$out/$name.verdict" 2>/dev/null || echo "no verdict")
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name ($verdict)"
    fi
done
echo "wall time $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

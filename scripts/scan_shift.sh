#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh : scan shift simulation of every chain of one level
# ==========================================================================

set -euo pipefail

level=${1:?usage: scan_shift.sh eth_port|ipoib_bridge}
: "${DATABASE:?}" "${CHAINS:?}" "${WORK:?}" "${FLOW_HOME:?}"
scripts=${SCRIPTS:-flow/scripts}
threads=${THREADS:-4}
platform=$FLOW_HOME/platforms/asap7
openroad_run="openroad -threads $threads -no_splash -exit"

rm -rf "$WORK"
mkdir -p "$WORK"

# ===========================================================================
# Netlists and bench
# ===========================================================================

netlists=()
if [ "$level" = ipoib_bridge ]; then
  : "${PARTITION_DATABASE:?}" "${PARTITION_CHAINS:?}" "${PARTITION_VIEWS:?}"
  mkdir -p "$WORK/partition"
  LEVEL=eth_port DATABASE=$PARTITION_DATABASE CHAINS=$PARTITION_CHAINS WORK=$WORK/partition \
    SDC=constraints/eth_port.shift.sdc SCRIPTS=$scripts FLOW_HOME=$FLOW_HOME \
    $openroad_run scripts/scan_shift_bench.tcl > "$WORK/partition/bench.log" 2>&1 \
    || { tail -20 "$WORK/partition/bench.log"; exit 1; }
  netlists+=("$WORK/partition/eth_port.v" "$WORK/partition/bench_cells.v")
fi

start=$SECONDS
LEVEL=$level SDC=constraints/$level.shift.sdc SCRIPTS=$scripts FLOW_HOME=$FLOW_HOME \
  $openroad_run scripts/scan_shift_bench.tcl > "$WORK/bench.log" 2>&1 \
  || { tail -20 "$WORK/bench.log"; exit 1; }
grep "^scan shift bench" "$WORK/bench.log"
netlists+=("$WORK/$level.v")
echo "scan shift: netlist and bench written in $((SECONDS - start)) s"

# ===========================================================================
# Cell models
# ===========================================================================

# Functions of the kit's cells, from its Liberty. The clock gates have no
# function there and come from the bench generator, as do the taps. At the
# top both levels define the same clock gate, hence -Wno-MODDUP below.
start=$SECONDS
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | sort | head -1)")
  done
done
{
  for library in "${libraries[@]}"; do echo "read_liberty -ignore_miss_func $library"; done
  echo "write_verilog -noattr $WORK/cells.v"
} > "$WORK/cells.ys"
yosys -q -s "$WORK/cells.ys" > "$WORK/cells.log" 2>&1 || { tail -20 "$WORK/cells.log"; exit 1; }
if grep -q "^module ICG" "$WORK/cells.v"; then
  echo "scan shift: read_liberty now models a clock gate, which would clash with the bench's own"
  exit 1
fi
echo "scan shift: cell models from ${#libraries[@]} Liberty files in $((SECONDS - start)) s"

# ===========================================================================
# Build and run
# ===========================================================================

# The run itself takes under a second, so the C++ is built without
# optimization, which is six times faster to compile
start=$SECONDS
verilator --binary -j "$threads" --top-module scan_shift_tb --Mdir "$WORK/obj" \
  --timescale 1ps/1ps --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-MODDUP \
  "$WORK/scan_shift_tb.sv" "${netlists[@]}" "$WORK/bench_cells.v" "$WORK/cells.v" model/macros/*.v \
  > "$WORK/verilator.log" 2>&1 || { tail -20 "$WORK/verilator.log"; exit 1; }
echo "scan shift: bench built in $((SECONDS - start)) s"

# Flops start from random values, so a chain that is not driven shows
start=$SECONDS
status=0
"$WORK/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$WORK/scan_shift.log" 2>&1 || status=$?
echo "scan shift: simulation ran in $((SECONDS - start)) s"
grep -E "^(chain|scan shift:)" "$WORK/scan_shift.log" || true

# A run without its summary line, or with fewer chain lines than chains, is
# a failure whatever its exit status
width=$(sed -n 's/.*localparam int WIDTH  = \([0-9]*\);/\1/p' "$WORK/scan_shift_tb.sv")
lines=$(grep -c -E "^chain +[0-9]+ .* (pass|MISS) " "$WORK/scan_shift.log" || true)
if [ "$status" -ne 0 ] || [ "$lines" != "$width" ] || ! grep -q "^scan shift: $width of $width chains pass" "$WORK/scan_shift.log"; then
  echo "scan shift $level: FAIL (exit $status, $lines of $width chains reported)"
  exit 1
fi
echo "scan shift $level: PASS"

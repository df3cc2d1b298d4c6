#!/bin/sh
# ============================================================================
# check.sh
# Build and run one Murphi check with rumur
# ============================================================================
#
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the assertion text that the counterexample must report.

set -eu

name=$1
model=$2
expect=$3
shift 3

build=${MURPHI_BUILD:-build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$build"

# Constant overrides
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant *: \).*;/\1$value;/" "$build/$name.m"
  if ! grep -Eq "^  $constant +: $value;" "$build/$name.m"; then
    echo "MODEL $name FAIL: constant $constant not found in $model"
    exit 1
  fi
done

# Generate, compile and run
rumur --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "MODEL $name FAIL: time limit of $limit s reached"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "MODEL $name FAIL: no state count in $build/$name.log (exit $status)"
  exit 1
fi

# Verdict
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log" && ! grep -q 'not hit' "$build/$name.log"; then
    echo "MODEL $name PASS: $explored"
    exit 0
  fi
  echo "MODEL $name FAIL: $explored (see $build/$name.log)"
  grep -E 'not hit|failed|error' "$build/$name.log" | head -n 5
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "MODEL $name COUNTEREXAMPLE FOUND AS EXPECTED: \"$expect\" after $explored"
  exit 0
fi
echo "MODEL $name FAIL: expected counterexample \"$expect\" not found (exit $status, $explored)"
exit 1

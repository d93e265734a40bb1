#!/usr/bin/env bash
# Protocol model run
#
# Usage: run_model.sh pass|fail NAME MODEL.m [CONSTANT=VALUE ...]
# "fail" expects the checker to report an error, as for a deliberately
# broken rule.

set -u -o pipefail

expect=$1
name=$2
source=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=2
limit_seconds=300
mkdir -p "$out"

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model $name: FAIL, $tool not found (apt-get install rumur)"
    exit 2
  fi
done

# Set the run's constants
cp "$root/$source" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : [0-9]*;" "$out/$name.m"; then
    echo "model $name: FAIL, constant $constant not found in $source"
    exit 2
  fi
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$out/$name.m"
done
echo "model $name: $source ${*:-(default constants)}"

# Generate and compile the verifier
echo "model $name: generating verifier"
if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
     --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
  cat "$out/$name.rumur.log"
  echo "model $name: FAIL, verifier generation failed"
  exit 2
fi
echo "model $name: compiling"
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
  cat "$out/$name.cc.log"
  echo "model $name: FAIL, verifier did not compile"
  exit 2
fi

# Check the model
echo "model $name: checking with $threads threads, limit ${limit_seconds} s"
start=$(date +%s)
timeout "$limit_seconds" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
error=$(grep -E 'Assertion failed|Invariant .* failed|liveness property .* violated|deadlock|read of undefined' "$out/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, still running after ${limit_seconds} s, so cut the model down"
  exit 1
fi
if [ -z "$states" ]; then
  echo "model $name: FAIL, no state count in $out/$name.log (exit $status)"
  exit 1
fi
echo "model $name: $states (${seconds} s wall)"

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "model $name: PASS"
    exit 0
  fi
  echo "model $name: FAIL, ${error:-see $out/$name.log}"
  exit 1
fi

if [ "$status" -ne 0 ] && [ -n "$error" ]; then
  echo "model $name: error found as expected: $error"
  exit 0
fi
echo "model $name: FAIL, the broken rule was not caught"
exit 1

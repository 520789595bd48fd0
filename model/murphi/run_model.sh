#!/bin/sh
# Generate, compile and run one rumur model, expecting it to pass or to fail.
set -u
model=$1
out=$2
expect=$3

rumur --quiet --threads "${MODEL_THREADS:-4}" --deadlock-detection stuck --colour off --output "$out.c" "$model" || exit 1
gcc -std=c11 -O2 -mcx16 -o "$out" "$out.c" -lpthread || exit 1

ulimit -v "${MODEL_MEMORY_KB:-8000000}"
start=$(date +%s)
timeout "${MODEL_SECONDS:-300}" "$out" > "$out.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$model: stopped after ${MODEL_SECONDS:-300} s"
  exit 1
fi

if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "No error found" "$out.log"; then
  echo "$model: no error, $states states, $elapsed s"
  exit 0
fi

if [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q "error(s) found" "$out.log"; then
  reason=$(grep -m 1 -E "Assertion failed|invariant .* failed|liveness .* failed|deadlock" "$out.log" | sed 's/^[[:space:]]*//')
  echo "$model: fails as it must, $reason"
  exit 0
fi

echo "$model: unexpected result (exit $status), see $out.log"
exit 1

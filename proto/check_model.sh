#!/bin/bash
# Protocol model check
set -u
name=$1
source=$2
expect=$3
shift 3
build=${BUILD:-../build/proto}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}

# Copy the model and apply the configuration edits
mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"
for edit in "$@"; do
  before=$(md5sum < "$model")
  sed -i "$edit" "$model"
  if [ "$(md5sum < "$model")" = "$before" ]; then
    echo "$name: FAIL, edit '$edit' matched nothing"
    exit 1
  fi
done

# Generate and compile the verifier
echo "$name: generating verifier ($threads threads)"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$model" || { echo "$name: FAIL, rumur"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL, compile"; exit 1; }

# Run it under the time limit
echo "$name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
summary=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)
reason=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /assertion /')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: PASS, $summary, $elapsed s"
    exit 0
  fi
  echo "$name: FAIL, $reason (log $build/$name.log)"
  exit 1
fi

# A mutant counts as caught only when the verifier prints an error trace.
if [ "$status" -eq 1 ] && [ -n "$reason" ]; then
  echo "$name: caught, $reason, $elapsed s"
  exit 0
fi
echo "$name: FAIL, mutant not caught (status $status, $summary)"
exit 1

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and check the Murphi protocol models
# ----------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD_DIR:-$root/build/murphi}
threads=4
time_limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    exit 2
  fi
done
mkdir -p "$build" || exit 2

status=0

for model in ordering_messages ordering_pipeline egress_reset; do
  source_file=$here/$model.m
  log=$build/$model.log

  # Generate and compile
  if ! rumur --quiet --threads "$threads" --colour off \
       --output "$build/$model.c" "$source_file" > "$log" 2>&1; then
    echo "$model  FAIL  rumur could not generate the checker (see $log)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread >> "$log" 2>&1; then
    echo "$model  FAIL  checker did not compile (see $log)"
    status=1
    continue
  fi

  # Check
  timeout "$time_limit" "$build/$model" >> "$log" 2>&1
  code=$?

  # A pass needs exit 0, the no-error line and the state count line.
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$code" -eq 124 ]; then
    echo "$model  FAIL  no result within $time_limit s"
    status=1
  elif [ "$code" -ne 0 ]; then
    reason=$(grep -A 3 'error trace for the error' "$log" | grep -v -e 'error trace' -e '^[[:space:]]*$' | head -n 1 | sed 's/^[[:space:]]*//')
    echo "$model  FAIL  ${reason:-checker exit $code}  ${summary}"
    status=1
  elif ! grep -q 'No error found\.' "$log" || [ -z "$summary" ]; then
    echo "$model  FAIL  result lines missing from $log"
    status=1
  else
    echo "$model  PASS  $summary"
  fi
done

exit $status

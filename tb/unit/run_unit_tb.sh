#!/bin/bash
# Unit testbench run for the units around the engines
set -euo pipefail

# take bench names as arguments, all of them by default
cd "$(dirname "$0")/../.."
benches=${*:-tcd_reset_sync tcd_registers tcd_load tcd_crossbar tcd_metric_crossing tcd_output tcd_control}

# check the inputs
if [ -z "${PDK_ROOT:-}" ]; then
  echo "error: PDK_ROOT is not set"
  echo "FAIL"
  exit 1
fi

status=0
for bench in $benches; do
  build=build/unit/$bench

  # build
  echo "building $bench in $build"
  mkdir -p "$build"
  if ! verilator --binary --timing -j 4 --timescale 1ns/100fs \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module "${bench}_tb" -f tb/unit/tcd_units.f "tb/unit/${bench}_tb.sv" \
    --Mdir "$build" -o "${bench}_tb" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "$bench: FAIL"
    status=1
    continue
  fi

  # run, and take the last line as the verdict
  "$build/${bench}_tb" > "$build/run.log" 2>&1 || true
  grep -v "^- " "$build/run.log" | grep -v "^$" | sed 's/^/  /'
  if [ "$(grep -v '^- ' "$build/run.log" | grep -v '^$' | tail -1)" != "PASS" ]; then
    echo "$bench: FAIL"
    status=1
  else
    echo "$bench: PASS"
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status

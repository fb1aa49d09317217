#!/bin/bash
# Engine unit testbench run
set -euo pipefail

# take the case folder as the only argument, tests/cases by default
cd "$(dirname "$0")/../.."
cases=${1:-tests/cases}
build=build/unit/engine

# check the inputs
if [ -z "${PDK_ROOT:-}" ]; then
  echo "error: PDK_ROOT is not set"
  echo "FAIL"
  exit 1
fi
for frame in 00 01 02 03 04 05 06 07 08 09; do
  for kind in sym ext dec; do
    if [ ! -f "$cases/frame$frame.$kind" ]; then
      echo "error: $cases/frame$frame.$kind is missing"
      echo "FAIL"
      exit 1
    fi
  done
done

# build
echo "building the engine unit bench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
  -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module tcd_engine_tb -f tb/unit/tcd_engine.f \
  --Mdir "$build" -o tcd_engine_tb > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL"
  exit 1
}

# run every frame from zero, all-ones and two random register start states
status=0
for start in "0" "1" "2 +verilator+seed+1" "2 +verilator+seed+2"; do
  echo "run: registers start as +verilator+rand+reset+$start"
  log="$build/run_${start// /_}.log"
  "$build/tcd_engine_tb" +cases="$cases" +verilator+rand+reset+$start > "$log" 2>&1 || true
  grep -v "^- " "$log" | grep -v "^$" | sed 's/^/  /'
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "PASS" ]; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status

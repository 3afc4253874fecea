#!/usr/bin/env bash
# Unit test of pwg_iterate_rf: V0, lane reads, write-back, masks and diagonal
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/pwg_iterate_rf
mkdir -p "$build"

sources="rtl/pwg_iterate_rf.sv rtl/pwg_clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv"

for lanes in 1 2 3; do
  verilator --lint-only -Wall -GLANES=$lanes --top-module pwg_iterate_rf $sources \
    || { echo "UNIT FAIL"; exit 1; }
done

verilator --binary --timing -j 2 \
  --top-module pwg_iterate_rf_tb \
  --Mdir "$build/obj" -o pwg_iterate_rf_tb \
  $sources tests/unit/pwg_iterate_rf_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "UNIT FAIL"; exit 1; }

log="$build/run.log"
"$build/obj/pwg_iterate_rf_tb" +verilator+seed+5 > "$log" 2>&1 || true
grep -E "^ERROR" "$log" | head -20 || true
if grep -q "^UNIT PASS" "$log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi

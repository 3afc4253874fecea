#!/usr/bin/env bash
# Unit test of pwg_result_rf: layer order, back-pressure, the result event and the FLOOR events
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/pwg_result_rf
mkdir -p "$build"

sources="rtl/pwg_result_rf.sv rtl/pwg_clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv"

verilator --lint-only -Wall --top-module pwg_result_rf $sources \
  || { echo "UNIT FAIL"; exit 1; }

verilator --binary --timing -j 2 \
  --top-module pwg_result_rf_tb \
  --Mdir "$build/obj" -o pwg_result_rf_tb \
  $sources tests/unit/pwg_result_rf_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "UNIT FAIL"; exit 1; }

log="$build/run.log"
"$build/obj/pwg_result_rf_tb" +verilator+seed+9 > "$log" 2>&1 || true
grep -E "^(ERROR|contexts)" "$log" | head -20 || true
if grep -q "^UNIT PASS" "$log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi

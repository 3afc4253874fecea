#!/usr/bin/env bash
# Unit test of pwg_mac_lane against model rows and random rows with holds
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/pwg_mac_lane
mkdir -p "$build"

verilator --lint-only -Wall --top-module pwg_mac_lane \
  rtl/pwg_mac_lane.sv rtl/pwg_clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv \
  || { echo "UNIT FAIL"; exit 1; }

python3 tests/unit/pwg_mac_lane_vectors.py 7 60 "$build/model_rows.txt" \
  || { echo "UNIT FAIL"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal \
  --top-module pwg_mac_lane_tb \
  --Mdir "$build/obj" -o pwg_mac_lane_tb \
  rtl/pwg_mac_lane.sv rtl/pwg_clock_gate.sv \
  tests/unit/models/ICGx1_ASAP7_75t_R.sv tests/unit/pwg_mac_lane_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "UNIT FAIL"; exit 1; }

log="$build/run.log"
"$build/obj/pwg_mac_lane_tb" +verilator+seed+11 +model_rows="$build/model_rows.txt" > "$log" 2>&1 || true
grep -E "^(ERROR|model rows|rows checked)" "$log" | head -20 || true
if grep -q "^UNIT PASS" "$log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi

#!/usr/bin/env bash
# Unit test of pwg_bank_arbiter: priority, latency and the q(x) rounding at the limits
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/pwg_bank_arbiter
mkdir -p "$build"

sources="rtl/pwg_bank_arbiter.sv rtl/pwg_sram.sv rtl/pwg_clock_gate.sv
  tests/unit/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv"

verilator --lint-only -Wall --top-module pwg_bank_arbiter $sources \
  || { echo "UNIT FAIL"; exit 1; }

python3 tests/unit/pwg_bank_arbiter_vectors.py 5 "$build/vectors.txt" \
  || { echo "UNIT FAIL"; exit 1; }

verilator --binary --timing -j 2 \
  --top-module pwg_bank_arbiter_tb \
  --Mdir "$build/obj" -o pwg_bank_arbiter_tb \
  $sources tests/unit/pwg_bank_arbiter_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "UNIT FAIL"; exit 1; }

log="$build/run.log"
"$build/obj/pwg_bank_arbiter_tb" +verilator+seed+3 +vectors="$build/vectors.txt" > "$log" 2>&1 || true
grep -E "^(ERROR|model vectors|register grants)" "$log" | head -20 || true
if grep -q "^UNIT PASS" "$log"; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi

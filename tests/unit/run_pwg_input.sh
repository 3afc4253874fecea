#!/usr/bin/env bash
# Unit test of pwg_input over a few seeds
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/pwg_input
mkdir -p "$build"

verilator --lint-only -Wall rtl/pwg_input.sv rtl/pwg_clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv \
  --top-module pwg_input || { echo "UNIT FAIL"; exit 1; }

verilator --binary --timing -j 2 \
  --top-module pwg_input_tb \
  --Mdir "$build/obj" -o pwg_input_tb \
  rtl/pwg_input.sv rtl/pwg_clock_gate.sv \
  tests/unit/models/ICGx1_ASAP7_75t_R.sv tests/unit/pwg_input_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "UNIT FAIL"; exit 1; }

status=0
for seed in 1 2 3; do
  log="$build/seed_$seed.log"
  "$build/obj/pwg_input_tb" +verilator+seed+"$seed" > "$log" 2>&1 || true
  echo "seed $seed: $(grep -E '^items' "$log" || true)"
  grep -E "^ERROR" "$log" | head -10 || true
  if ! grep -q "^UNIT PASS" "$log"; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit "$status"

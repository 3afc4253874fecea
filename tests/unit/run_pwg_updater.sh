#!/usr/bin/env bash
# Unit test of pwg_updater over a few seeds of random jobs and gaps
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/pwg_updater
mkdir -p "$build"

verilator --lint-only -Wall rtl/pwg_updater.sv rtl/pwg_clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv \
  --top-module pwg_updater || { echo "UNIT FAIL"; exit 1; }

verilator --binary --timing -j 2 \
  --top-module pwg_updater_tb \
  --Mdir "$build/obj" -o pwg_updater_tb \
  rtl/pwg_updater.sv rtl/pwg_clock_gate.sv \
  tests/unit/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv \
  tests/unit/pwg_updater_bank_stub.sv tests/unit/pwg_updater_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "UNIT FAIL"; exit 1; }

status=0
for seed in 1 2 3; do
  vectors="$build/seed_$seed"
  mkdir -p "$vectors"
  python3 tests/unit/pwg_updater_vectors.py "$seed" 400 "$vectors"
  log="$build/seed_$seed.log"
  "$build/obj/pwg_updater_tb" +verilator+seed+"$seed" +vectors="$vectors" > "$log" 2>&1 || true
  echo "seed $seed: $(grep -E '^jobs' "$log" || true)"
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

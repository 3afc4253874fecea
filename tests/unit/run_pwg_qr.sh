#!/usr/bin/env bash
# Unit test of pwg_qr on every QR vector file
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit/pwg_qr}
mkdir -p "$build"

python3 tests/unit/pwg_qr_cases.py --check

verilator --binary --timing -j 2 -Wno-fatal --top-module pwg_qr_tb \
  -Mdir "$build/obj" -o pwg_qr_tb \
  tests/unit/pwg_qr_tb.sv \
  rtl/pwg_qr.sv rtl/pwg_qr_dot.sv rtl/pwg_qr_norm.sv rtl/pwg_qr_multiplier.sv rtl/pwg_qr_seed_table.sv \
  rtl/pwg_qr_booth_rows.sv rtl/pwg_qr_square_rows.sv rtl/pwg_qr_compressor.sv \
  rtl/pwg_clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; echo "UNIT FAIL"; exit 1; }

verdict=PASS
for cases in tests/cases/qr_*.hex; do
  log="$build/$(basename "$cases" .hex).log"
  "$build/obj/pwg_qr_tb" +cases="$cases" > "$log" 2>&1 || true
  grep -v "^UNIT " "$log" | grep -v "^- " || true
  grep -qx "UNIT PASS" "$log" || verdict=FAIL
done

echo "UNIT $verdict"
[ "$verdict" = PASS ]

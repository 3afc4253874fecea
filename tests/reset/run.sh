#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/reset}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=${files//rtl\//$rtl/}
iverilog -g2012 -o "$out/pwg_reset.vvp" -s pwg_reset_tb \
  $files tb/models/fakeram_256x64.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv tests/reset/pwg_reset_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET FAIL: compile"; exit 1; }
vvp -n "$out/pwg_reset.vvp" > "$out/run.log" 2>&1 || true
tail -5 "$out/run.log"
grep -q "^RESET PASS" "$out/run.log"

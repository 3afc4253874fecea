#!/usr/bin/env bash
# Unit test of pwg_registers and pwg_cfg_port, over a few seeds and clock phases
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit/pwg_registers}
mkdir -p "$build"

# The random cfg_clk phase may be zero
verilator --binary --timing -j 2 --timescale 1ps/100fs -Wno-ZERODLY \
  --top-module pwg_registers_tb \
  --Mdir "$build/obj_dir" -o pwg_registers_tb \
  tests/unit/models/ICGx1_ASAP7_75t_R.sv \
  rtl/pwg_clock_gate.sv \
  rtl/pwg_synchronizer.sv \
  rtl/pwg_cfg_port.sv \
  rtl/pwg_registers.sv \
  tests/unit/pwg_registers_tb_pkg.sv \
  tests/unit/pwg_registers_core_stub.sv \
  tests/unit/pwg_registers_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "UNIT FAIL"; exit 1; }

status=0
for seed in 1 2 3 4 5; do
  log="$build/seed_$seed.log"
  "$build/obj_dir/pwg_registers_tb" +verilator+seed+"$seed" +seed="$seed" > "$log" 2>&1 || true
  grep -m 40 -E "^(seed|CYCLES|ERROR)" "$log" || true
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

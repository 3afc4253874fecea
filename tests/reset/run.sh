#!/usr/bin/env bash
# Four-state reset simulation of a pwg gate-level netlist in Icarus
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [OUTDIR] [+core_reset=N] [+cfg_reset=N] [+check_cycles=N]" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
out=$(realpath -m "${2:-build/sims/reset}")
shift $(( $# < 2 ? $# : 2 ))

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "RESET FAIL: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"

# The kit has Verilog models for the RVT cells only. The LVT and SLVT cells
# have the same functions, so their names are mapped onto the RVT models.
sed -E 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# Compile
models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell model in $cells"
  models+=("$model")
done
models+=("$cells/empty.v")

start=$SECONDS
iverilog -g2012 -o "$out/pwg_reset.vvp" -s pwg_reset_tb \
  "${models[@]}" "$root/tb/models/fakeram_256x64.sv" "$out/netlist.v" "$root/tests/reset/pwg_reset_tb.sv" \
  > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head -5; fail "compile, see $out/compile.log"; }

# A port width mismatch is only a warning in Icarus, but here it means a wrong netlist
if grep -E "warning: (Port|Instantiating module)" "$out/compile.log" | head -5 | grep .; then
  fail "port mismatch, see $out/compile.log"
fi

# Icarus before version 13 leaves the delayed clock and data of the kit's
# flops undriven, so every flop would stay unknown.
if grep -q "will not be driven" "$out/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -1) does not drive the flops' delayed signals"
fi
compiled=$SECONDS

# Simulate
status=0
timeout 1200 vvp -n "$out/pwg_reset.vvp" "$@" > "$out/run.log" 2>&1 || status=$?
grep -v -E "^(VCD|\S+: \\\$finish)" "$out/run.log" | grep -v "^RESET" || true
echo "compile $(( compiled - start )) s, simulation $(( SECONDS - compiled )) s"

verdict=$(grep -E "^RESET (PASS|FAIL)" "$out/run.log" | tail -1 || true)
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status), see $out/run.log"
[ "$status" -eq 0 ] || fail "simulator exit $status, see $out/run.log"
echo "$verdict"
[ "$verdict" = "RESET PASS" ]

#!/usr/bin/env bash
# Scan shift simulation of a pwg gate-level netlist
set -euo pipefail

usage="usage: $0 [--icarus] [--bypass CHAIN:POSITION] NETLIST CHAINS [OUTDIR]"

# Verilator is the default. --icarus runs the kit's own flop models instead,
# which takes about 20 minutes. --bypass feeds one flop's SI from the scan net
# before its predecessor, in the simulated copy of the netlist, to see the
# check fail on a short chain.
simulator=verilator
bypass=""
while [ $# -gt 0 ]; do
  case $1 in
    --icarus) simulator=icarus; shift ;;
    --bypass) bypass=${2:?$usage}; shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
out=$(realpath -m "${3:-build/sims/scan}")

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no chain file $chains"
mkdir -p "$out"

# The kit has Verilog models for the RVT cells only. The LVT and SLVT cells
# have the same functions, so their names are mapped onto the RVT models.
sed -E 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# Chain file against the netlist
# Names are compared without escapes, which the database and the Verilog
# writer place differently.
awk '$1 ~ /^SDFH/ { name = $2; gsub(/\\/, "", name); print name }' "$out/netlist.v" | sort > "$out/scan_flops.txt"
awk '!/^#/ && NF { name = $3; gsub(/\\/, "", name); print name }' "$chains" | sort > "$out/chain_flops.txt"
missing=$(comm -13 "$out/scan_flops.txt" "$out/chain_flops.txt" | wc -l)
unchained=$(comm -23 "$out/scan_flops.txt" "$out/chain_flops.txt" | wc -l)
repeated=$(uniq -d "$out/chain_flops.txt" | wc -l)
[ "$missing" -eq 0 ] || fail "$missing chain file entries are not scan flops of the netlist, first $(comm -13 "$out/scan_flops.txt" "$out/chain_flops.txt" | head -1)"
[ "$unchained" -eq 0 ] || fail "$unchained scan flops of the netlist are in no chain, first $(comm -23 "$out/scan_flops.txt" "$out/chain_flops.txt" | head -1)"
[ "$repeated" -eq 0 ] || fail "$repeated flops appear twice in the chain file"

plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain '!/^#/ && $1 == chain' "$chains" | wc -l)
  gaps=$(awk -v chain=$chain '!/^#/ && $1 == chain { if ($2 != count) bad++; count++ } END { print bad + 0 }' "$chains")
  [ "$length" -gt 0 ] || fail "chain $chain is empty in $chains"
  [ "$gaps" -eq 0 ] || fail "chain $chain positions in $chains are not 0 to $(( length - 1 )) in order"
  plusargs+=("+length$chain=$length")
done
others=$(awk '!/^#/ && NF && ($1 !~ /^[0-7]$/ || NF != 3)' "$chains" | wc -l)
[ "$others" -eq 0 ] || fail "$others lines of $chains name no chain 0 to 7"

# Optional short chain
if [ -n "$bypass" ]; then
  chain=${bypass%%:*}
  position=${bypass##*:}
  target=$(awk -v c="$chain" -v p="$position" '!/^#/ && $1 == c && $2 == p { gsub(/\\/, "", $3); print $3 }' "$chains")
  before=$(awk -v c="$chain" -v p="$(( position - 1 ))" '!/^#/ && $1 == c && $2 == p { gsub(/\\/, "", $3); print $3 }' "$chains")
  [ -n "$target" ] && [ -n "$before" ] || fail "no flops at $bypass and before it"
  awk -v target="$target" -v before="$before" '
    function pin_net(text,    start) {
      start = index(text, ".SI(")
      text = substr(text, start + 4)
      return substr(text, 1, index(text, ")") - 1)
    }
    FNR == 1 { current = "" }
    $1 ~ /^SDFH/ { name = $2; gsub(/\\/, "", name); current = name }
    FNR == NR && current == before && /\.SI\(/ { source = pin_net($0) }
    FNR == NR { next }
    current == target && /\.SI\(/ && !done { sub(/\.SI\([^)]*\)/, ".SI(" source ")"); done = 1 }
    { print }
    END { if (!done || source == "") exit 1 }
  ' "$out/netlist.v" "$out/netlist.v" > "$out/netlist_bypass.v" || fail "could not rewire $bypass"
  mv "$out/netlist_bypass.v" "$out/netlist.v"
  echo "chain $chain: $target takes the scan input of $before"
fi

# Cell models
models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell model in $cells"
  models+=("$model")
done
models+=("$cells/empty.v")
sources=("$root/tb/models/fakeram_256x64.sv" "$out/netlist.v" "$root/tests/scan/pwg_scan_tb.sv")

# Compile
start=$SECONDS
if [ $simulator = icarus ]; then
  iverilog -g2012 -o "$out/pwg_scan.vvp" -s pwg_scan_tb "${models[@]}" "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { grep -i error "$out/compile.log" | head -5; fail "compile, see $out/compile.log"; }
  if grep -E "warning: (Port|Instantiating module)" "$out/compile.log" | head -5 | grep .; then
    fail "port mismatch, see $out/compile.log"
  fi
  if grep -q "will not be driven" "$out/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -1) does not drive the flops' delayed signals"
  fi
  command=(vvp -n "$out/pwg_scan.vvp")
else
  # Verilator evaluates the kit's UDP flops so that a flop behind a clock gate
  # takes its neighbour's new value in the same edge. The scan flops therefore
  # come from our own models, and the kit's files are read as libraries for
  # every other cell.
  unmodelled=$(awk '$1 ~ /^(DFF|SDF|DHL|DLL)/ && $1 !~ /^SDFHx[1-4]_ASAP7_75t_R$/ { print $1 }' "$out/netlist.v" | sort -u)
  [ -z "$unmodelled" ] || fail "no Verilator model for $(echo $unmodelled)"
  libraries=()
  for model in "${models[@]}"; do
    libraries+=(-v "$model")
  done
  rm -rf "$out/verilator"
  timeout 3600 verilator --binary --timing -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD \
    --top-module pwg_scan_tb --Mdir "$out/verilator" \
    "$root/tests/scan/models/SDFH_ASAP7_75t_R.v" "${libraries[@]}" "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { grep -E "^%Error" "$out/compile.log" | head -5; fail "compile, see $out/compile.log"; }
  if grep -E "^%Warning" "$out/compile.log" | head -5 | grep .; then
    fail "Verilator warnings, see $out/compile.log"
  fi
  command=("$out/verilator/Vpwg_scan_tb")
fi
compiled=$SECONDS

# Simulate
status=0
timeout 3600 "${command[@]}" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
grep "^chain" "$out/run.log" || true
echo "$simulator: compile $(( compiled - start )) s, simulation $(( SECONDS - compiled )) s"

verdict=$(grep -E "^SCAN (PASS|FAIL)" "$out/run.log" | tail -1 || true)
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status), see $out/run.log"
[ "$status" -eq 0 ] || fail "simulator exit $status, see $out/run.log"
echo "$verdict"
[ "$verdict" = "SCAN PASS" ]

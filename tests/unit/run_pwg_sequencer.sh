#!/usr/bin/env bash
# Unit test of pwg_sequencer for one to three lanes and two write-back latencies
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit/pwg_sequencer
mkdir -p "$build"
python3 tests/unit/pwg_sequencer_reads.py "$build/reads.hex"

status=0
for config in 2:5 1:5 3:5 2:9; do
  lanes=${config%:*}
  latency=${config#*:}
  verilator --lint-only -Wall --quiet -GLANES="$lanes" -GWB_LATENCY="$latency" rtl/pwg_sequencer.sv \
    || { echo "UNIT FAIL"; exit 1; }

  obj="$build/lanes_${lanes}_latency_$latency"
  verilator --binary --timing -j 2 \
    -GLANES="$lanes" -GWB_LATENCY="$latency" \
    --top-module pwg_sequencer_tb \
    --Mdir "$obj" -o pwg_sequencer_tb \
    rtl/pwg_sequencer.sv \
    tests/unit/pwg_sequencer_tb.sv \
    > "$obj.build.log" 2>&1 || { tail -40 "$obj.build.log"; echo "UNIT FAIL"; exit 1; }

  for seed in 1 2 3; do
    log="$obj.seed_$seed.log"
    "$obj/pwg_sequencer_tb" +verilator+seed+"$seed" +seed="$seed" +reads="$build/reads.hex" > "$log" 2>&1 || true
    grep -E "^(seed|CYCLES|ERROR)" "$log" | head -20
    if ! grep -q "^UNIT PASS" "$log"; then
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit "$status"

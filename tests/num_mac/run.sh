#!/bin/bash
# The bench may not set parameters, so each build takes a copy of the top with its default changed.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/num_mac
mkdir -p "$build"
passed=0
failed=0

# the design's files in their order, the top swapped for the copy below
if ! rtl_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/csi_predictor.sv"))'); then
  echo "design.json not readable"
  echo "0 passed, 1 failed"
  exit 1
fi
model_files=$(ls sim/*.sv)

for num_mac in 3 4 5 6; do
  work="$build/$num_mac"
  mkdir -p "$work"

  # top with the size changed
  if ! python3 - "$num_mac" "$work/csi_predictor.sv" <<'EOF'
import re, sys
num_mac, target = sys.argv[1], sys.argv[2]
text = open("rtl/csi_predictor.sv").read()
text, count = re.subn(r"(parameter\s+(?:int\s+)?NUM_MAC\s*=\s*)\d+", r"\g<1>" + num_mac, text)
if count != 1:
    sys.exit(f"NUM_MAC default found {count} times in rtl/csi_predictor.sv")
open(target, "w").write(text)
EOF
  then
    echo "NUM_MAC=$num_mac: FAIL, top not prepared"
    failed=$((failed + 1))
    continue
  fi

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module csi_predictor_tb -Mdir "$work/obj" -o bench \
      $rtl_files "$work/csi_predictor.sv" $model_files tb/csi_predictor_tb.sv > "$work/build.log" 2>&1; then
    echo "NUM_MAC=$num_mac: FAIL, build (see $work/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # the sweep shows that the size took effect: 255 frames of F = ceil(58 / NUM_MAC) cycles plus the chain
  frame=$(( (58 + num_mac - 1) / num_mac ))
  for test in "workload +seed=1" "modes +seed=4"; do
    name=${test%% *}
    log="$work/$name.log"
    "$work/obj/bench" +test=$test +period_ns=1.111 > "$log" 2>&1
    # the simulator's closing statistics start with "- "
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    sweep=$(sed -n 's/^FIGURE sweep_cycles //p' "$log")
    if [ "$verdict" != "BENCH PASS" ]; then
      echo "NUM_MAC=$num_mac $name: FAIL, $(grep -m 1 'BENCH FAIL' "$log" || echo "no verdict, see $log")"
      failed=$((failed + 1))
    elif [ "$name" = workload ] && { [ -z "$sweep" ] || [ "$sweep" -lt $((255 * frame)) ] || [ "$sweep" -gt $((255 * frame + 400)) ]; }; then
      echo "NUM_MAC=$num_mac $name: FAIL, sweep_cycles '${sweep}' outside $((255 * frame)) to $((255 * frame + 400)) for F = $frame"
      failed=$((failed + 1))
    else
      echo "NUM_MAC=$num_mac $name: PASS${sweep:+, sweep_cycles $sweep}"
      passed=$((passed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

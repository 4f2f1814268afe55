#!/bin/bash
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

kit=${1:-asap7}
seed=${2:-}
design=designs/pmcw_$kit.json

case $kit in
  asap7) period=1.0; hclk=4 ;;
  ihp) period=6.024; hclk=20 ;;
  *) echo "usage: tests/run_bench.sh [asap7|ihp] [seed for a random start state]"; exit 2 ;;
esac

# Take the file lists from the design description when it exists
if [ -f "$design" ]; then
  echo "design: $design"
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
  bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
  period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
else
  echo "design: $design is missing, taking rtl/*.sv and rtl/$kit/pmcw_clock_gate.sv"
  rtl_files="rtl/$kit/pmcw_clock_gate.sv $(ls rtl/*.sv | tr '\n' ' ')"
  bench_files="tb/pmcw_tb.sv"
  runs=()
  for test in workload echo lengths frames disable commit ahb resets commit_reset; do
    runs+=("+test=$test +hclk_ns=$hclk")
  done
fi

# Kit cells inside the clock-gate wrapper come from behavioural latch models
echo "kit cells: tb/kit_cells.sv (latch-based ICGx1_ASAP7_75t_R and sg13g2_slgcp_1)"
case " $bench_files " in
  *" tb/kit_cells.sv "*) ;;
  *) bench_files="tb/kit_cells.sv $bench_files" ;;
esac

build=build/bench/$kit
build_options=()
run_options=()
if [ -n "$seed" ]; then
  build=build/bench/${kit}_random
  build_options=(--x-assign unique --x-initial unique)
  run_options=(+verilator+rand+reset+2 "+verilator+seed+$seed")
  echo "random start state, seed $seed"
fi
mkdir -p "$build"

# Build
echo "building the bench in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps "${build_options[@]}" \
    --top-module pmcw_tb -Mdir "$build/obj" -j 4 \
    $rtl_files $bench_files > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf "built in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each entry with the core period last, as sign-off does
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$entry" | sed 's/^+test=//; s/ .*//').log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vpmcw_tb" $entry "${run_options[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.2f s  (%s)\n" "$name" "$seconds" "$log"
    grep -m 5 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/      /'
  fi
  grep "^FIGURE" "$log" | grep -v "FIGURE cycles" | sed 's/^/      /'
done
printf "all runs took %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

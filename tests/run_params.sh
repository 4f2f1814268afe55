#!/bin/bash
# Bin-count regression in Verilator

set -u
cd "$(dirname "$0")/.."

kit=${1:-asap7}
design=designs/pmcw_$kit.json

case $kit in
  asap7) period=1.0; hclk=4 ;;
  ihp) period=6.024; hclk=20 ;;
  *) echo "usage: tests/run_params.sh [asap7|ihp]"; exit 2 ;;
esac

if [ -f "$design" ]; then
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
  bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
else
  rtl_files="rtl/$kit/pmcw_clock_gate.sv $(ls rtl/*.sv | tr '\n' ' ')"
  bench_files="tb/pmcw_tb.sv"
fi
case " $bench_files " in
  *" tb/kit_cells.sv "*) ;;
  *) bench_files="tb/kit_cells.sv $bench_files" ;;
esac

passed=0
failed=0

cases_of() {
  case $1 in
    4) echo "nb4_l128 nb4_l129" ;;
    6) echo "workload" ;;
    8) echo "nb8_l128 nb8_l129" ;;
  esac
}

# Build the three bin counts side by side
declare -A builds
for bins in 4 6 8; do
  build=build/bench/params/$kit/nb$bins
  mkdir -p "$build"

  # The bench may not override parameters, so build from a copy of the top with another default
  top="$build/pmcw_top.sv"
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+NUM_BINS[[:space:]]*=[[:space:]]*)[0-9]+/\1$bins/" rtl/pmcw_top.sv > "$top"
  if ! grep -Eq "parameter[[:space:]]+int[[:space:]]+NUM_BINS[[:space:]]*=[[:space:]]*$bins\b" "$top"; then
    echo "NUM_BINS $bins: no NUM_BINS default found in rtl/pmcw_top.sv"
    continue
  fi
  files=$(echo "$rtl_files" | sed "s#rtl/pmcw_top.sv#$top#")
  echo "NUM_BINS $bins: building from $top, a copy of rtl/pmcw_top.sv with the default set to $bins"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pmcw_tb -Mdir "$build/obj" -j 4 \
    $files $bench_files > "$build/build.log" 2>&1 &
  builds[$bins]=$!
done

for bins in 4 6 8; do
  cases=$(cases_of $bins)
  build=build/bench/params/$kit/nb$bins
  if [ -z "${builds[$bins]:-}" ]; then
    failed=$((failed + $(echo $cases | wc -w)))
    continue
  fi
  if ! wait "${builds[$bins]}"; then
    grep -m 20 "%Error" "$build/build.log"
    echo "NUM_BINS $bins: build failed, see $build/build.log"
    failed=$((failed + $(echo $cases | wc -w)))
    continue
  fi

  # Play each case of this bin count
  for name in $cases; do
    log="$build/$name.log"
    start=$(date +%s.%N)
    timeout 120 "$build/obj/Vpmcw_tb" "+test=$name" "+hclk_ns=$hclk" "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      passed=$((passed + 1))
      printf "PASS  NUM_BINS %s  %-12s %6.2f s\n" "$bins" "$name" "$seconds"
    else
      failed=$((failed + 1))
      printf "FAIL  NUM_BINS %s  %-12s %6.2f s  (%s)\n" "$bins" "$name" "$seconds" "$log"
      grep -m 5 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/      /'
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# Sign-off of every level

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
summary=()

# Count a step and keep its summary line
record() {
  if [ "$2" = 0 ]; then
    passed=$((passed + 1))
    summary+=("PASS  $1")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $1")
  fi
}

# List the levels of each kit in build order
declare -A kit_levels=(
  [asap7]="pmcw_asap7 pmcw_asap7_eco1 pmcw_asap7_8bin pmcw_asap7_8bin_eco2"
  [ihp]="pmcw_ihp pmcw_ihp_eco1 pmcw_ihp_250"
)

# Build one level to GDS
build_level() {
  local level=$1
  local target=layout-${level#pmcw_}
  local status=0
  "$MAKE" --no-print-directory ${target//_/-} > build/$level/layout.log 2>&1 || status=1
  echo $status > build/$level/layout.status
  return $status
}

# Write the patched copies once, before the kits build side by side and both read them
echo "signoff: patched copies of the RTL, bench and model, log in build/source.log"
mkdir -p build
"$MAKE" --no-print-directory fix-source eco-source eight-bin-source eco2-source > build/source.log 2>&1
record "patched copies of the RTL, bench and model" $?

# Build the kits side by side
# A failed build ends the builds of its kit, because every later level takes its database or its pins from an
# earlier one. The levels after it have no status file and are recorded as failed.
builds=()
for kit in $SIGNOFF_KITS; do
  echo "signoff: build pmcw_$kit to GDS, log in build/pmcw_$kit/layout.log"
  for level in ${kit_levels[$kit]}; do
    mkdir -p build/$level
    rm -f build/$level/layout.status
  done
  {
    for level in ${kit_levels[$kit]}; do
      case $level in
        pmcw_${kit}) ;;
        *_eco2) echo "signoff: build $level by the ECO 2 stage, log in build/$level/layout.log" ;;
        *) echo "signoff: build $level to GDS, log in build/$level/layout.log" ;;
      esac
      build_level $level || break
    done
  } &
  builds+=($!)
done

# Record the builds
index=0
for kit in $SIGNOFF_KITS; do
  wait ${builds[$index]}
  index=$((index + 1))
  for level in ${kit_levels[$kit]}; do
    status=$(cat build/$level/layout.status 2>/dev/null || echo 1)
    if [ -f build/$level/layout.status ] && [ "$status" != 0 ]; then
      tail -20 build/$level/layout.log
    fi
    case $level in
      *_eco2) record "build $level to GDS by the ECO 2 stage" "$status" ;;
      *) record "build $level to GDS" "$status" ;;
    esac
  done
done

# Run sign-off in lanes side by side
for lane in $SIGNOFF_LANES; do
  for level in ${lane//,/ }; do
    echo "signoff: sign-off run of $level, log in build/$level/signoff.log"
    mkdir -p build/$level
    signoff run signoff/$level.toml $SIGNOFF_ARGS -j $THREADS --out build/$level/signoff \
      > build/$level/signoff.log 2>&1
  done &
done
wait

# Record the verdicts
# Only SIGNOFF PASS signs a level off. An open or partial verdict, or none at all, fails it.
for level in $SIGNOFF_LEVELS; do
  cat build/$level/signoff.log
  verdict=$(grep -E '^SIGNOFF ' build/$level/signoff.log | tail -1)
  case $verdict in
    "SIGNOFF PASS"*) status=0 ;;
    *) status=1 ;;
  esac
  record "sign-off run of $level: ${verdict:-no verdict}" $status
done

# Run the own checks side by side
rm -rf build/own_checks
mkdir -p build/own_checks
for check in $OWN_CHECKS; do
  while [ $(jobs -rp | wc -l) -ge $CHECK_LANES ]; do
    wait -n
  done
  echo "signoff: $check, log in build/own_checks/$check.log"
  {
    status=0
    "$MAKE" --no-print-directory $check > build/own_checks/$check.log 2>&1 || status=1
    echo $status > build/own_checks/$check.status
  } &
done
wait

# Record the own checks
for check in $OWN_CHECKS; do
  cat build/own_checks/$check.log
  record $check "$(cat build/own_checks/$check.status 2>/dev/null || echo 1)"
done

# Print the summary
echo "signoff: summary"
printf '  %s\n' "${summary[@]}"
echo "  N/A   flat timing across a hierarchy: every level is a flat block with no partitions"
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]

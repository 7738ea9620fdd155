#!/usr/bin/env bash
# Full rebuild and sign-off of both levels, each step logged under build/signoff_steps/.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
period=${PERIOD:-all}
mkdir -p build/signoff_steps
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "STEP $name: $*"
  if /usr/bin/time -f "%e s elapsed, %M kB peak resident" -o "build/signoff_steps/$name.time" \
      "$@" > "build/signoff_steps/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "  passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  FAILED in $((SECONDS - start)) s; end of build/signoff_steps/$name.log:"
    tail -n 20 "build/signoff_steps/$name.log" | sed 's/^/    /'
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^FIGURE|^XCHECK|^router violations" "build/signoff_steps/$name.log" | sed 's/^/    /'
  sed 's/^/    /' "build/signoff_steps/$name.time"
}

# The rebuild does not fit one working period, so it runs in two: the first takes the
# partition to its sign-off and the top to global route, the second opens with the top's
# detailed route, which must have the machine to itself.
case $period in
  all|1|2) ;;
  *) echo "PERIOD must be 1, 2 or all"; exit 2 ;;
esac

if [ "$period" != 2 ]; then
  # PARTITION AND THE TOP TO GLOBAL ROUTE
  # The top needs only the partition's views, so it goes ahead of the partition's sign-off.
  step build-rx_port make THREADS="$threads" final-rx_port gds-rx_port abstract-rx_port
  step global-route-rx_strip make THREADS="$threads" global-route-rx_strip
  step signoff-rx_port signoff run signoff/rx_port.toml -j "$threads"
  step scan-shift-rx_port make THREADS="$threads" scan-shift-rx_port
fi

if [ "$period" != 1 ]; then
  # TOP
  step build-rx_strip make THREADS="$threads" final-rx_strip gds-rx_strip
  step signoff-rx_strip signoff run signoff/rx_strip.toml -j "$threads"
  step scan-shift-rx_strip make THREADS="$threads" scan-shift-rx_strip

  # OWN CHECKS
  step checks make THREADS="$threads" checks CHECK_STAGE=final
  step xcheck make xcheck
fi

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

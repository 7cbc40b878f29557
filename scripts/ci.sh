#!/usr/bin/env bash
# steps of the continuous-integration run; each must pass
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  # signoff's last line must be a verdict that is not FAIL or ERROR
  local log=$1
  local last
  last=$(tail -n 1 "$log")
  echo "$last"
  case "$last" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

function_checks() {
  mkdir -p build/ci
  signoff run signoff/mangabey_rop.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function 2>&1 | tee build/ci/function.log
  verdict build/ci/function.log
}

early_checks() {
  # both grades at once, on the same placed design
  mkdir -p build/ci
  local config status=0
  for config in mangabey_rop mangabey_rop_1200; do
    signoff run signoff/$config.toml --early build/flow/2_place.def --out build/ci/early_$config \
      > build/ci/early_$config.log 2>&1 &
  done
  wait
  for config in mangabey_rop mangabey_rop_1200; do
    tail -n 5 build/ci/early_$config.log
    verdict build/ci/early_$config.log || status=1
  done
  return $status
}

grade_lock() {
  mkdir -p build/ci
  signoff run signoff/mangabey_rop_1200.toml --only lock --out build/ci/lock_1200 2>&1 | tee build/ci/lock_1200.log
  verdict build/ci/lock_1200.log
}

# Three lanes run side by side, each with its steps in order: the sign-off function checks,
# the simulations, and the layout through global placement. Each lane keeps its own log and
# tally, which are printed in lane order once all have ended.
function_lane() {
  step "sign-off lock, design, bench, coverage and mutants" function_checks
  step "sign-off lock of the 1.2 GHz grade" grade_lock
  step "IR share check fails on a report over its share" make ir-share-fault
  step "chain trace passes the small case and fails on its eight faults" make check-chains-cases
  step "every document parses as reStructuredText" make check-docs
  step "document check fails on an overrun table cell" make check-docs-fault
}

simulation_lane() {
  step "queue unit bench" make queue-bench
  step "queue unit bench at depths 2 and 3" make queue-bench-small
  step "queue unit bench fails on a broken queue" make queue-bench-fault
  step "port trace equals release 1.1 with busy from acceptance" make -j 2 port-trace
  step "port trace fails on a late full flag and a late flush_done" \
    make -j 2 --output-sync=target port-trace-fault port-trace-flush-fault
  step "every macro clock edge carries an access, and the count fails on one shared gate" \
    make -j 2 --output-sync=target macro-clocks macro-clocks-fault
}

layout_lane() {
  step "synthesis" make synth
  step "eight revision tie nets into the ID read data" make check-revision
  step "flow through global placement" make place-global
  step "equivalence of the placed netlist" make equiv-place
  step "early sign-off of both grades on the placed design" early_checks
  step "floorplan and scan targets" make check-floorplan
  step "floorplan check fails on a bad input" make check-floorplan-fault
  step "placement check fails on an unclocked design flop" make check-unclocked-fault
}

# the lanes share the approved libraries, which are derived once beforehand
step "approved libraries" make libs
mkdir -p build/ci
rm -f build/ci/lane_*.tally
lanes=(function simulation layout)
for lane in "${lanes[@]}"; do
  (
    "${lane}_lane"
    { echo "$passed $failed"; printf '%s\n' "${failures[@]}"; } > build/ci/lane_$lane.tally
  ) > build/ci/lane_$lane.log 2>&1 &
done
wait

for lane in "${lanes[@]}"; do
  echo "##### lane $lane"
  cat build/ci/lane_$lane.log
  if [ ! -s build/ci/lane_$lane.tally ]; then
    failed=$((failed + 1))
    failures+=("lane $lane ended without a tally")
    continue
  fi
  read -r lane_passed lane_failed < build/ci/lane_$lane.tally
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  while IFS= read -r name; do
    [ -n "$name" ] && failures+=("$name")
  done < <(tail -n +2 build/ci/lane_$lane.tally)
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

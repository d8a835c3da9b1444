#!/bin/bash
# Continuous-integration checks; each step counts, and any failure fails the run
#
# The steps run in lanes side by side: the testbench runs beside the layout, and each level's
# early sign-off and final checks beside the next layout step. Each step leaves its result in
# build/ci/status; a step without a result there counts as failed, and the table at the end
# lists every step in a fixed order.
set -u
cd "$(dirname "$0")/.."

CI=build/ci
STATUS=$CI/status

# every step, in the order of the table
STEPS=(lock model
  top-function engine-function reset-random
  engine-floorplan engine-place engine-early engine-cts engine-route engine-final engine-views
  engine-abstract abstract-break engine-flow-check engine-eqcheck engine-scan
  top-floorplan top-place top-early floorplan-break top-cts top-route top-final
  top-flow-check top-eqcheck top-scan-en top-scan top-gates)

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local result
  if "$@"; then
    result=passed
  else
    result=FAILED
  fi
  echo "=== $name: $result in $((SECONDS - start)) s"
  printf '%-18s %6d s  %s\n' "$name" $((SECONDS - start)) "$result" > "$STATUS/$name"
  [ $result = passed ]
}

# A step whose input comes from a failed step is not run, and fails too.
ready() {
  local name=$1
  local needed
  shift
  for needed in "$@"; do
    if ! grep -q ' passed$' "$STATUS/$needed" 2>/dev/null; then
      echo "=== $name: FAILED, not run because $needed failed"
      printf '%-18s %6s    not run, %s failed\n' "$name" - "$needed" > "$STATUS/$name"
      return 1
    fi
  done
}

# The verdict must be one that signoff gives for a partial run with nothing failing.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -40 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q "SIGNOFF PARTIAL"
}

# A lane's output carries its name at the start of each line.
lane() {
  local name=$1
  shift
  "$@" 2>&1 | sed -u "s/^/[$name] /"
}

# testbench, coverage and mutants
bench_lane() {
  step top-function signoff_partial $CI/top-function.log signoff/fec_top.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/fec_top.function
  step engine-function signoff_partial $CI/engine-function.log signoff/fec_engine.toml \
    --only lock,design,bench,coverage --out build/signoff/fec_engine.function
  step reset-random make reset-random
}

engine_early() {
  ready engine-early engine-place && step engine-early signoff_partial $CI/engine-early.log \
    signoff/fec_engine.toml --early build/fec_engine/fec_engine_placed.def --out build/signoff/fec_engine.early
}

# the placed top's early sign-off, and its floorplan check on broken copies
top_early() {
  ready top-early top-place && step top-early signoff_partial $CI/top-early.log \
    signoff/fec_top.toml --early build/fec_top/fec_top_placed.def --out build/signoff/fec_top.early
  ready floorplan-break top-place && step floorplan-break make top-floorplan-break
}

# the final top's layout checks and equivalence, in a lane beside the scan and gate runs
top_checks() {
  ready top-flow-check top-final && step top-flow-check make top-flow-check
  ready top-eqcheck top-final && step top-eqcheck make top-eqcheck
}

layout_lane() {
  step engine-floorplan make engine-floorplan
  ready engine-place engine-floorplan && step engine-place make engine-place
  lane engine-early engine_early &
  ready engine-cts engine-place && step engine-cts make engine-cts
  ready engine-route engine-cts && step engine-route make engine-route
  ready engine-final engine-route && step engine-final make engine-final
  ready engine-views engine-final && step engine-views make engine-views
  ready engine-abstract engine-views && step engine-abstract make engine-abstract-check
  ready abstract-break engine-views && step abstract-break make engine-abstract-break
  ready engine-flow-check engine-final && step engine-flow-check make engine-flow-check
  ready engine-eqcheck engine-final && step engine-eqcheck make engine-eqcheck
  ready engine-scan engine-final && step engine-scan make scan-shift-engine

  ready top-floorplan engine-views && step top-floorplan make top-floorplan
  ready top-place top-floorplan && step top-place make top-place
  lane top-early top_early &
  ready top-cts top-place && step top-cts make top-cts
  ready top-route top-cts && step top-route make top-route
  ready top-final top-route && step top-final make top-final
  lane top-checks top_checks &
  ready top-scan-en top-final && step top-scan-en make top-scan-en-delay
  ready top-scan top-final && step top-scan make scan-shift-top
  ready top-gates top-final && step top-gates make gate-run
  wait
}

rm -rf $STATUS
mkdir -p $STATUS
start=$SECONDS

# specification and model
step lock signoff lock
step model python3 model/compile.py --check

lane bench bench_lane &
lane layout layout_lane &
wait

echo "=== steps"
passed=0
failed=0
failures=()
for name in "${STEPS[@]}"; do
  if [ -f "$STATUS/$name" ]; then
    cat "$STATUS/$name"
  else
    printf '%-18s %6s    no result\n' "$name" -
  fi
  if grep -q ' passed$' "$STATUS/$name" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
unexpected=$(ls $STATUS | grep -vxF "$(printf '%s\n' "${STEPS[@]}")")
if [ -n "$unexpected" ]; then
  echo "steps outside the table: $unexpected"
  failed=$((failed + 1))
  failures+=("table")
fi
echo "total: $((SECONDS - start)) s"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

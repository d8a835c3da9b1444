#!/bin/bash
# Continuous-integration checks; each step counts, and any failure fails the run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
summary=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local result
  if "$@"; then
    passed=$((passed + 1))
    result=passed
  else
    failed=$((failed + 1))
    failures+=("$name")
    result=FAILED
  fi
  echo "=== $name: $result in $((SECONDS - start)) s"
  summary+=("$(printf '%-18s %6d s  %s' "$name" $((SECONDS - start)) "$result")")
}

# A step whose input comes from a failed step is not run, and fails too.
ready() {
  local name=$1
  local needed
  shift
  for needed in "$@"; do
    if [[ " ${failures[*]-} " == *" $needed "* ]]; then
      echo "=== $name: FAILED, not run because $needed failed"
      failed=$((failed + 1))
      failures+=("$name")
      summary+=("$(printf '%-18s %6s    not run, %s failed' "$name" - "$needed")")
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

mkdir -p build/ci
start=$SECONDS

# specification and model
step lock signoff lock
step model python3 model/compile.py --check

# testbench, coverage and mutants
step top-function signoff_partial build/ci/top-function.log signoff/fec_top.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/fec_top.function
step engine-function signoff_partial build/ci/engine-function.log signoff/fec_engine.toml \
  --only lock,design,bench,coverage --out build/signoff/fec_engine.function
step reset-random make reset-random
step eco1-sources make eco1-sources
ready eco1-function eco1-sources && step eco1-function signoff_partial build/ci/eco1-function.log \
  signoff/fec_top_eco1.toml --only lock,design,bench --out build/signoff/fec_top_eco1.function

# engine at full size through routing, its checks and the views that the top reads
step engine-floorplan make engine-floorplan
ready engine-place engine-floorplan && step engine-place make engine-place
ready engine-early engine-place && step engine-early signoff_partial build/ci/engine-early.log \
  signoff/fec_engine.toml --early build/fec_engine/fec_engine_placed.def --out build/signoff/fec_engine.early
ready engine-cts engine-place && step engine-cts make engine-cts
ready engine-route engine-cts && step engine-route make engine-route
ready engine-final engine-route && step engine-final make engine-final
ready engine-views engine-final && step engine-views make engine-views
ready engine-flow-check engine-final && step engine-flow-check make engine-flow-check
ready engine-eqcheck engine-final && step engine-eqcheck make engine-eqcheck
ready engine-scan engine-final && step engine-scan make scan-shift-engine

# top at full size on the engine's views, through routing, and its checks
ready top-floorplan engine-views && step top-floorplan make top-floorplan
ready top-place top-floorplan && step top-place make top-place
ready top-early top-place && step top-early signoff_partial build/ci/top-early.log \
  signoff/fec_top.toml --early build/fec_top/fec_top_placed.def --out build/signoff/fec_top.early
ready top-cts top-place && step top-cts make top-cts
ready top-route top-cts && step top-route make top-route
ready top-final top-route && step top-final make top-final
ready top-flow-check top-final && step top-flow-check make top-flow-check
ready top-eqcheck top-final && step top-eqcheck make top-eqcheck

# ECO 1 on the top's final layout, its checks, and the scan shift of its netlist
ready eco1-layout top-final eco1-sources && step eco1-layout make eco1-layout
ready eco1-flow-check eco1-layout && step eco1-flow-check make eco1-flow-check
ready eco1-eqcheck eco1-layout && step eco1-eqcheck make eco1-eqcheck
ready eco1-scan eco1-layout && step eco1-scan make scan-shift-top
ready eco1-gates eco1-layout && step eco1-gates make eco1-gate-run

echo "=== steps"
printf '%s\n' "${summary[@]}"
echo "total: $((SECONDS - start)) s"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

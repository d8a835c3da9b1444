#!/bin/bash
# Continuous-integration checks; each step counts, and any failure fails the run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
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

# specification and model
step lock signoff lock
step model python3 model/compile.py --check

# testbench and mutants
step top-function signoff_partial build/ci/top-function.log signoff/fec_top.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/fec_top.function
step engine-function signoff_partial build/ci/engine-function.log signoff/fec_engine.toml \
  --only lock,design,bench --out build/signoff/fec_engine.function

# flow at full size, as far as it goes: the engine through its views, which the top reads
step engine-place make engine-place
step engine-views make engine-views
step top-place make top-place

# constraints and taps on the placed layouts
step engine-early signoff_partial build/ci/engine-early.log signoff/fec_engine.toml \
  --early build/fec_engine/fec_engine_placed.def --out build/signoff/fec_engine.early
step top-early signoff_partial build/ci/top-early.log signoff/fec_top.toml \
  --early build/fec_top/fec_top_placed.def --out build/signoff/fec_top.early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

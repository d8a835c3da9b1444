#!/bin/sh
# Build and check both protocol models, failing on any error or time-out
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/formal"
mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  apt-get update && apt-get install -y rumur || exit 1
fi

# build, run and judge one model
check() {
  name=$(basename "$1" .m)
  rumur --threads 2 --deadlock-detection "$2" --output "$build/$name.c" "$1" || return 1
  gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  grep -E "states, .* rules fired" "$build/$name.log" | sed "s/^[[:space:]]*/$name: /"
  if [ $status -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "$name: FAIL (exit $status, see $build/$name.log)"
    return 1
  fi
  echo "$name: pass"
}

failed=0

# The issue model detects deadlock as a state that no rule changes. The
# message model states its progress as a liveness property instead.
check "$root/formal/issue.m" stuttering || failed=1
check "$root/formal/messages.m" off || failed=1

exit $failed

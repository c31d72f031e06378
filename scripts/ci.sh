#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on a count line.
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log" | sed 's/^/   | /'
  fi
}

verdict() {
  # A signoff run passes here when its last line is PASS, OPEN or PARTIAL.
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
}

step lock            signoff lock
step rx_port_bench   verdict build/ci/signoff_rx_port   signoff/rx_port.toml   --only "${CI_FUNCTION:-lock,design,bench,coverage,mutants}"
step bremen_rx_bench verdict build/ci/signoff_bremen_rx signoff/bremen_rx.toml --only "${CI_FUNCTION:-lock,design,bench,coverage,mutants}"
step bench_checks    make sim
step rx_port_place   make ci-place
step rx_port_early   verdict build/ci/early_rx_port     signoff/rx_port.toml   --early build/rx_port/4_place.odb
step bremen_rx_synth make bremen_rx-synth
step bremen_rx_early verdict build/ci/early_bremen_rx   signoff/bremen_rx.toml --early build/bremen_rx/1_synth.v
step floorplan_check make check-floorplan

echo "ci: ${failures[*]:-no failures}"
echo "ci: $passed passed, $failed failed"
((failed == 0))

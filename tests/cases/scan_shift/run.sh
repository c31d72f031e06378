#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

good=${1:-build/checks_sim/rx_port}
folder=build/checks_sim/cases
passed=0
failed=0

# GOOD CASE
# The bad netlists are made from the netlist of a passing run of the check.
if [[ ! -f $good/sim.log ]] || grep -q '^FAIL' "$good/trace.log" "$good/sim.log" \
  || ! grep -q '^PASS total' "$good/sim.log"; then
  echo "FAIL no passing rx_port run of scripts/scan_shift.sh in $good"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"
if ! python3 tests/cases/scan_shift/make_bad_cases.py "$good/netlist.v" "$good/chains.json" "$folder" \
  >"$folder/cases.txt" 2>"$folder/cases.log"; then
  echo "FAIL the bad cases could not be made, see $folder/cases.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# BAD CASES
# Each must end with a non-zero status and print the line that it names.
while IFS=$'\t' read -r name expected; do
  scripts/scan_shift.sh -n "$folder/$name.v" -o "$folder/$name" rx_port >"$folder/$name.log" 2>&1
  status=$?
  line=$(grep -F -m 1 -- "$expected" "$folder/$name.log")
  if [[ -z $line ]]; then
    echo "FAIL $name: no line with '$expected', see $folder/$name.log"
    failed=$((failed + 1))
  elif ((status == 0)); then
    echo "FAIL $name: the check ended with status 0"
    failed=$((failed + 1))
  else
    echo "PASS $name: ${line#rx_port: }"
    passed=$((passed + 1))
  fi
done <"$folder/cases.txt"

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))

#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

folder=build/checks_sim/reset_cases
passed=0
failed=0
rm -rf "$folder"
mkdir -p "$folder"
if ! python3 tests/cases/reset_xcheck/make_bad_cases.py rtl "$folder" >"$folder/cases.txt" 2>"$folder/cases.log"; then
  echo "FAIL the bad cases could not be made, see $folder/cases.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# BAD CASES
# Each runs the RTL simulation on its patched copy, and must end with a
# non-zero status and print the line that it names.
while IFS=$'\t' read -r name expected; do
  scripts/reset_xcheck.sh -r "$folder/$name/rtl" -o "$folder/$name/run" rtl >"$folder/$name.log" 2>&1
  status=$?
  line=$(grep -F -m 1 -- "$expected" "$folder/$name.log")
  if [[ -z $line ]]; then
    echo "FAIL $name: no line with '$expected', see $folder/$name.log"
    failed=$((failed + 1))
  elif ((status == 0)); then
    echo "FAIL $name: the check ended with status 0"
    failed=$((failed + 1))
  else
    echo "PASS $name: ${line#rtl: }"
    passed=$((passed + 1))
  fi
done <"$folder/cases.txt"

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))

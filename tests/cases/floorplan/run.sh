#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

database=${1:-build/rx_port/4_place.odb}
folder=build/constraints/floorplan_cases
check=scripts/check_floorplan.py
passed=0
failed=0

if [[ ! -f $database ]]; then
  echo "FAIL no placed database at $database"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# GOOD CASE
# The placed database is written out as DEF, so that the good case and the
# bad ones go through the same reader.
if ! openroad -python -no_splash tests/cases/floorplan/write_def.py "$database" "$folder/good.def" >"$folder/write_def.log" 2>&1; then
  echo "FAIL could not write $folder/good.def"
  echo "0 passed, 1 failed"
  exit 1
fi
openroad -python -no_splash "$check" rx_port "$folder/good.def" >"$folder/good.log" 2>&1

# BAD CASES
# Each case must fail the item that it breaks, which the good case passes, and
# the check must end with a non-zero status.
if ! python3 tests/cases/floorplan/make_bad_cases.py "$folder/good.def" "$folder" >"$folder/cases.txt"; then
  echo "FAIL the bad cases could not be made"
  echo "0 passed, 1 failed"
  exit 1
fi
while read -r name item; do
  openroad -python -no_splash "$check" rx_port "$folder/$name.def" >"$folder/$name.log" 2>&1
  status=$?
  if ! grep -q "^PASS  $item " "$folder/good.log"; then
    echo "FAIL $name: the good case does not pass $item, see $folder/good.log"
    failed=$((failed + 1))
  elif ! grep -q "^FAIL  $item " "$folder/$name.log"; then
    echo "FAIL $name: $item did not fail, see $folder/$name.log"
    failed=$((failed + 1))
  elif ((status == 0)); then
    echo "FAIL $name: the check ended with status 0"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep "^FAIL  $item " "$folder/$name.log" | cut -c7-)"
    passed=$((passed + 1))
  fi
done <"$folder/cases.txt"

# SETTINGS CASE
# The good layout with flow settings that route the partition on M7.
sed 's/^\( *set max_route_layer\) .*/\1 M7/' flow/rx_port.tcl >"$folder/m7_settings.tcl"
openroad -python -no_splash "$check" rx_port "$folder/good.def" --settings "$folder/m7_settings.tcl" \
  >"$folder/m7_settings.log" 2>&1
status=$?
if grep -q "^PASS  route_setting " "$folder/good.log" && grep -q "^FAIL  route_setting " "$folder/m7_settings.log" \
  && ((status != 0)); then
  echo "PASS m7_settings: $(grep "^FAIL  route_setting " "$folder/m7_settings.log" | cut -c7-)"
  passed=$((passed + 1))
else
  echo "FAIL m7_settings: route_setting did not fail, see $folder/m7_settings.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))

#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

database=${1:-}
level=${2:-rx_port}
folder=build/targets/cases/spare_cells
passed=0
failed=0

openroad_python() {
  openroad -python -no_init -no_splash -exit "$@"
}

verdict() {
  if [[ -f $1/$2.txt ]]; then
    awk '{ print $4 }' "$1/$2.txt"
  else
    echo none
  fi
}

# A case passes when the script fails its record and ends with a non-zero
# status.
judge() {
  local name=$1 key=$2 out=$3 status=$4
  if [[ $(verdict "$out" "$key") != FAIL ]]; then
    echo "FAIL $name: $key did not fail, see $out.log"
    failed=$((failed + 1))
  elif ((status == 0)); then
    echo "FAIL $name: the script ended with status 0"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(cat "$out/$key.txt")"
    passed=$((passed + 1))
  fi
}

# GOOD CASE
# The bad databases are made from a database that passes.
rm -rf "$folder"
mkdir -p "$folder"
good=$folder/good
if [[ ! -f $database ]]; then
  echo "FAIL no $level database at '$database'"
  echo "0 passed, 1 failed"
  exit 1
fi
openroad_python scripts/targets/spare_cells.py "$level" "$database" --out "$good" >"$good.log" 2>&1
if [[ $(verdict "$good" spare_groups) != PASS || $(verdict "$good" spare_distance_um) != PASS ]]; then
  echo "FAIL the good database does not pass, see $good.log"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! openroad_python tests/cases/spare_cells/make_bad_cases.py "$database" "$folder" >"$folder/cases.txt" \
  2>"$folder/cases.log"; then
  echo "FAIL the bad cases could not be made, see $folder/cases.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# BAD CASES
while read -r name key; do
  openroad_python scripts/targets/spare_cells.py "$level" "$folder/$name.odb" --out "$folder/$name" \
    >"$folder/$name.log" 2>&1
  judge "$name" "$key" "$folder/$name" $?
done <"$folder/cases.txt"

# The good database against a limit a tenth of a micron under its own figure.
measured=$(awk '{ print $2 }' "$good/spare_distance_um.txt")
limit=$(awk -v value="$measured" 'BEGIN { printf "%.2f", value - 0.1 }')
openroad_python scripts/targets/spare_cells.py "$level" "$database" --out "$folder/tight_limit" --limit "$limit" \
  >"$folder/tight_limit.log" 2>&1
judge tight_limit spare_distance_um "$folder/tight_limit" $?

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))

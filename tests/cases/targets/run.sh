#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

folder=build/targets/cases
cases=tests/cases/targets
threads=${THREADS:-4}
passed=0
failed=0

latest() {
  local level=$1
  shift
  for stage in "$@"; do
    if [[ -f build/$level/$stage.odb ]]; then
      echo "build/$level/$stage.odb"
      return
    fi
  done
}

partition=${PARTITION_DB:-$(latest rx_port 7_final 6_route 5_cts 4_place)}
top=${TOP_DB:-$(latest bremen_rx 7_final 6_route 5_cts 4_place)}

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# The record's verdict, or "none" when the script left none.
verdict() {
  if [[ -f $1/$2.txt ]]; then
    awk '{ print $4 }' "$1/$2.txt"
  else
    echo none
  fi
}

# A case passes when the good input passes the record, the bad one fails it,
# and the script ends with a non-zero status on the bad one.
judge() {
  local name=$1 key=$2 good=$3 bad=$4 status=$5
  if [[ $(verdict "$good" "$key") != PASS ]]; then
    fail "$name: the good input does not pass $key, see $good"
  elif [[ $(verdict "$bad" "$key") != FAIL ]]; then
    fail "$name: $key did not fail, see $bad"
  elif [[ $(awk '{ print $2 }' "$bad/$key.txt") == none ]]; then
    fail "$name: the script measured nothing on the bad input, see $bad.log"
  elif ((status == 0)); then
    fail "$name: the script ended with status 0"
  else
    pass "$name: $(cat "$bad/$key.txt")"
  fi
}

openroad_python() {
  openroad -python -no_init -no_splash -exit "$@"
}

# A bad database lies away from the good one's SPEF, so both runs are given
# the good one's, when it has one.
spef_of() {
  local stem=${1%.odb}
  if [[ -f ${stem}_slow.spef && -f ${stem}_fast.spef ]]; then
    echo "SPEF_SLOW=${stem}_slow.spef SPEF_FAST=${stem}_fast.spef"
  elif [[ -f $stem.spef ]]; then
    echo "SPEF_SLOW=$stem.spef SPEF_FAST=$stem.spef"
  fi
}

clock_run() {
  local level=$1 database=$2 out=$3 good=$4
  shift 4
  mkdir -p "$out"
  # shellcheck disable=SC2046
  env LEVEL="$level" BUILD_DIR="$out" SDC_FILE="constraints/${level}_func.sdc" THREADS="$threads" \
    DATABASE="$database" TARGETS_DIR="$out" $(spef_of "$good") "$@" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/targets/clock.tcl >"$out.log" 2>&1
}

rm -rf "$folder"
mkdir -p "$folder"

# PARTITION
# One bad database for each script that reads the partition.
if [[ -z $partition ]]; then
  fail "partition: no rx_port database in build/rx_port"
elif ! openroad_python $cases/make_bad_partition.py "$partition" "$folder/rx_port" >"$folder/rx_port.txt" \
  2>"$folder/rx_port.err"; then
  fail "partition: the bad databases could not be made, see $folder/rx_port.err"
else
  echo "partition cases from $partition"
  while read -r name script key; do
    good=$folder/rx_port/good_$script
    bad=$folder/rx_port/$name
    if [[ $script == clock ]]; then
      [[ -d $good ]] || clock_run rx_port "$partition" "$good" "$partition"
      clock_run rx_port "$folder/rx_port/$name.odb" "$bad" "$partition"
      status=$?
    else
      [[ -d $good ]] || openroad_python scripts/targets/$script.py rx_port "$partition" --out "$good" >"$good.log" 2>&1
      openroad_python scripts/targets/$script.py rx_port "$folder/rx_port/$name.odb" --out "$bad" >"$bad.log" 2>&1
      status=$?
    fi
    judge "$name" "$key" "$good" "$bad" "$status"
  done <"$folder/rx_port.txt"
fi

# TOP
# The partition's views and its clock figures come from the same partition
# database. A top without a clock tree gets four equal tap buffers first.
if [[ -z $top ]]; then
  fail "top: no bremen_rx database in build/bremen_rx"
elif [[ ! -f $folder/rx_port/good_clock/clock_tree.rpt ]]; then
  fail "top: no clock figures of the partition to add to the taps"
else
  balance=--balance
  case $(basename "$top") in
    5_cts* | 6_route* | 7_final*) balance= ;;
  esac
  echo "top cases from $top"
  mkdir -p "$folder/views"
  for corner in slow fast; do
    CORNER=$corner LEVEL=rx_port BUILD_DIR="$folder/views" SDC_FILE=constraints/rx_port_func.sdc THREADS="$threads" \
      DATABASE="$partition" openroad -no_init -no_splash -exit $cases/write_views.tcl >"$folder/views/$corner.log" 2>&1
  done
  if ! openroad_python $cases/make_bad_top.py "$top" "$folder/bremen_rx" $balance >"$folder/bremen_rx.txt" \
    2>"$folder/bremen_rx.err"; then
    fail "top: the bad databases could not be made, see $folder/bremen_rx.err"
  else
    good=$folder/bremen_rx/good_utilization
    openroad_python scripts/targets/utilization.py bremen_rx "$top" --out "$good" >"$good.log" 2>&1
    bad=$folder/bremen_rx/wide_channel
    openroad_python scripts/targets/utilization.py bremen_rx "$folder/bremen_rx/wide_channel.odb" --out "$bad" \
      >"$bad.log" 2>&1
    judge wide_channel channel_um "$good" "$bad" $?

    views=(PARTITION_VIEWS="$folder/views" PARTITION_CLOCK="$folder/rx_port/good_clock/clock_tree.rpt")
    good=$folder/bremen_rx/good_clock
    clock_run bremen_rx "$folder/bremen_rx/taps_good.odb" "$good" "$top" "${views[@]}"
    bad=$folder/bremen_rx/late_tap
    clock_run bremen_rx "$folder/bremen_rx/late_tap.odb" "$bad" "$top" "${views[@]}"
    judge late_tap clock_tap_spread_ps "$good" "$bad" $?
  fi
fi

# IR SUM
python3 $cases/make_ir_reports.py "$folder/ir"
for case in good high; do
  python3 scripts/targets/ir_sum.py --report rx_port="$folder/ir/$case/rx_port.json" \
    --report bremen_rx="$folder/ir/$case/bremen_rx.json" --out "$folder/ir/$case" >"$folder/ir/$case.log" 2>&1
  status=$?
done
judge ir_high ir_sum_pct "$folder/ir/good" "$folder/ir/high" $status

python3 scripts/targets/ir_sum.py --report rx_port="$folder/ir/none.json" \
  --report bremen_rx="$folder/ir/good/bremen_rx.json" --out "$folder/ir/missing" >"$folder/ir/missing.log" 2>&1
status=$?
if [[ $(verdict "$folder/ir/missing" ir_sum_pct) == FAIL ]] && ((status != 0)) \
  && grep -q "no sign-off report" "$folder/ir/missing.log"; then
  pass "ir_missing: $(grep 'no sign-off report' "$folder/ir/missing.log")"
else
  fail "ir_missing: a missing report did not fail, see $folder/ir/missing.log"
fi

# FLAT TIMING
# Netlists are written from the databases above. Until both levels have
# their final SPEF, the good and the bad netlist are compared in the
# script's development mode, which never passes. The bad one must then miss
# setup by far more than the good one.
flat=$folder/flat
mkdir -p "$flat"
if [[ -z $partition || -z $top ]]; then
  fail "flat: no database of each level to take the netlists from"
else
  DATABASE=$partition NETLIST=$flat/rx_port.v openroad -no_init -no_splash -exit $cases/write_netlist.tcl \
    >"$flat/netlists.log" 2>&1
  DATABASE=$top NETLIST=$flat/bremen_rx.v openroad -no_init -no_splash -exit $cases/write_netlist.tcl \
    >>"$flat/netlists.log" 2>&1
  python3 $cases/make_bad_netlist.py "$flat/bremen_rx.v" "$flat/late_data.v" >>"$flat/netlists.log" 2>&1
  for case in good late_data; do
    netlist=$flat/bremen_rx.v
    [[ $case == late_data ]] && netlist=$flat/late_data.v
    FLAT_MODE=func FLAT_CORNER=slow FLAT_DEVELOP=1 SPEF_BREMEN_RX= SPEF_RX_PORT= THREADS="$threads" \
      TOP_NETLIST=$netlist PORT_NETLIST=$flat/rx_port.v TARGETS_DIR=$flat/$case \
      sta -no_splash -exit scripts/targets/flat_timing.tcl >"$flat/$case.log" 2>&1
    status=$?
  done
  key=flat_setup_func_slow_ps
  good_slack=$(awk '{ print $2 }' "$flat/good/$key.txt" 2>/dev/null)
  bad_slack=$(awk '{ print $2 }' "$flat/late_data/$key.txt" 2>/dev/null)
  if [[ $(verdict "$flat/late_data" $key) == FAIL ]] && ((status != 0)) \
    && awk -v good="$good_slack" -v bad="$bad_slack" 'BEGIN { exit !(good - bad >= 500) }'; then
    pass "flat_late_data: setup slack $bad_slack ps against $good_slack ps on the good netlist"
  else
    fail "flat_late_data: setup slack $bad_slack ps against $good_slack ps, see $flat/late_data.log"
  fi

  FLAT_MODE=func FLAT_CORNER=slow SPEF_BREMEN_RX= SPEF_RX_PORT= THREADS="$threads" \
    TOP_NETLIST=$flat/bremen_rx.v PORT_NETLIST=$flat/rx_port.v TARGETS_DIR=$flat/no_spef \
    sta -no_splash -exit scripts/targets/flat_timing.tcl >"$flat/no_spef.log" 2>&1
  status=$?
  if [[ $(verdict "$flat/no_spef" $key) == FAIL ]] && ((status != 0)) && grep -q "no final SPEF" "$flat/no_spef.log"; then
    pass "flat_no_spef: $(grep 'no final SPEF' "$flat/no_spef.log")"
  else
    fail "flat_no_spef: a run without parasitics did not fail, see $flat/no_spef.log"
  fi
fi

# PORT BUDGETS
# The budget check on the final netlists and SPEF at the slow corner. The
# table as it stands is the reference. A copy with every budget 100 ps tighter
# must fail and lose exactly 100 ps of margin, while the partition's insertion
# is written as measured in context and must pass. The same figure written
# 10 ps late must fail.
budgets=$folder/budgets
mkdir -p "$budgets/matched" "$budgets/late"
budget_run() {
  local name=$1
  shift
  env FLAT_MODE=func FLAT_CORNER=slow THREADS="$threads" TARGETS_DIR="$budgets/$name" "$@" \
    sta -no_splash -exit scripts/targets/flat_budgets.tcl >"$budgets/$name.log" 2>&1
}
margin_key=flat_budget_margin_ps_slow
insertion_key=partition_insertion_error_ps_slow

budget_run reference
measured=$(awk '/^INSERTION IN CONTEXT/ { table = 1 } table && /^u_port[0-3] / { sum += $4; count++ }
  END { if (count == 4) printf "%.1f", sum / count }' "$budgets/reference/budgets_slow.rpt" 2>/dev/null)
reference_margin=$(awk '{ print $2 }' "$budgets/reference/$margin_key.txt" 2>/dev/null)
if [[ -z $measured || -z $reference_margin || $reference_margin == none ]]; then
  fail "budgets: the reference run measured no margin or insertion, see $budgets/reference.log"
else
  tclsh $cases/make_tight_budgets.tcl constraints/rx_port_budgets.tcl "$budgets/tight.tcl"
  echo "$measured" >"$budgets/matched/rx_port_slow.insertion"
  awk -v value="$measured" 'BEGIN { printf "%.1f\n", value + 10 }' >"$budgets/late/rx_port_slow.insertion"

  budget_run tight BUDGETS_FILE="$budgets/tight.tcl" PARTITION_INSERTION_DIR="$budgets/matched"
  status=$?
  tight_margin=$(awk '{ print $2 }' "$budgets/tight/$margin_key.txt" 2>/dev/null)
  if [[ $(verdict "$budgets/tight" $margin_key) == FAIL ]] && ((status != 0)) \
    && awk -v reference="$reference_margin" -v tight="$tight_margin" \
      'BEGIN { exit !(tight != "" && tight != "none" && reference - tight > 99.8 && reference - tight < 100.2) }'; then
    pass "budgets_tight: least margin $tight_margin ps against $reference_margin ps with the table as it stands"
  else
    fail "budgets_tight: least margin $tight_margin ps against $reference_margin ps, see $budgets/tight.log"
  fi

  budget_run late_insertion PARTITION_INSERTION_DIR="$budgets/late"
  judge late_insertion $insertion_key "$budgets/tight" "$budgets/late_insertion" $?
fi

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))

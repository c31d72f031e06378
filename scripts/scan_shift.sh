#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=build/checks_sim
netlist_given=
out_given=
while getopts "n:o:" option; do
  case $option in
    n) netlist_given=$OPTARG ;;
    o) out_given=$OPTARG ;;
    *) echo "usage: $0 [-n NETLIST] [-o FOLDER] [LEVEL...]"; echo "0 passed, 1 failed"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
levels=("$@")
if ((${#levels[@]} == 0)); then
  levels=(rx_port bremen_rx)
fi

passed=0
failed=0
threads=${THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

declare -A chain_count=([rx_port]=2 [bremen_rx]=10)

# CELL MODELS
# Yosys writes the kit's cells from their Liberty functions. It leaves out
# the integrated clock gates, which get the project's model instead.
cells=$scratch/cells.v
mkdir -p "$scratch"
liberty=()
for vt in LVT SLVT RVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("$kit/lib/NLDM/asap7sc7p5t_$group")
  done
done
if ! yosys -q -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $cells" \
  >"$scratch/cells.log" 2>&1; then
  echo "FAIL cell models: yosys could not read the kit's Liberty, see $scratch/cells.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# NETLIST
# $1 level, $2 folder. The netlist is written from the final database where
# there is one, else from the placed one, or from SCAN_STAGE. Taps and
# fillers have no function and are left out.
write_netlist() {
  local level=$1 folder=$2 database stages=(7_final 4_place)
  [[ -n ${SCAN_STAGE:-} ]] && stages=("$SCAN_STAGE")
  for stage in "${stages[@]}" ""; do
    database=build/$level/$stage.odb
    [[ -z $stage || -f $database ]] && break
  done
  if [[ -z $stage ]]; then
    local names
    names=$(printf "build/$level/%s.odb or " "${stages[@]}")
    echo "no database ${names% or }" >"$folder/write_netlist.log"
    return 1
  fi
  echo "$level: netlist from $database"
  cat >"$folder/write_netlist.tcl" <<EOF
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  set signals 0
  foreach mterm [[\$inst getMaster] getMTerms] {
    if {[\$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {\$signals == 0} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $folder/netlist.v
EOF
  openroad -no_init -no_splash -exit -threads "$threads" "$folder/write_netlist.tcl" >"$folder/write_netlist.log" 2>&1 \
    && [[ -s $folder/netlist.v ]]
}

# LEVEL
run_level() {
  local level=$1
  local folder=${out_given:-$scratch/$level}
  local chains=${chain_count[$level]:-}
  local trace_args=() sources=() defines=()
  if [[ -z $chains ]]; then
    fail "$level: not a level of this design"
    return
  fi
  rm -rf "$folder"
  mkdir -p "$folder"

  if [[ -n $netlist_given ]]; then
    cp "$netlist_given" "$folder/netlist.v" || { fail "$level: no netlist $netlist_given"; return; }
  elif ! write_netlist "$level" "$folder"; then
    fail "$level: no netlist, $(head -n 1 "$folder/write_netlist.log")"
    return
  fi

  # The top's partitions are shift registers of the lengths traced in the
  # partition's own netlist.
  if [[ $level == bremen_rx ]]; then
    local partition=$scratch/bremen_rx_partition
    rm -rf "$partition"
    mkdir -p "$partition"
    if ! write_netlist rx_port "$partition"; then
      fail "$level: no partition netlist, $(head -n 1 "$partition/write_netlist.log")"
      return
    fi
    if ! python3 scripts/scan_shift_chains.py "$partition/netlist.v" --chains 2 --out "$partition" \
      >"$partition/trace.log" 2>&1; then
      fail "$level: the partition's chains could not be traced, see $partition/trace.log"
      return
    fi
    trace_args=(--partition "$partition/netlist.v" --partition-chains "$partition/chains.json")
    sources=("$folder/partition_model.sv")
    defines=(-DSCAN_TOP)
  fi

  # TRACE
  python3 scripts/scan_shift_chains.py "$folder/netlist.v" --chains "$chains" --out "$folder" "${trace_args[@]}" \
    >"$folder/trace.log" 2>&1
  local status=$?
  sed "s/^/$level: /" "$folder/trace.log"
  passed=$((passed + $(grep -c '^PASS' "$folder/trace.log")))
  failed=$((failed + $(grep -c '^FAIL' "$folder/trace.log")))
  if ((status != 0)) && ! grep -q '^FAIL' "$folder/trace.log"; then
    fail "$level: the trace stopped, see $folder/trace.log"
    return
  fi
  if [[ ! -f $folder/chains.svh ]]; then
    fail "$level: the trace wrote no bench parameters"
    return
  fi

  # SIMULATION
  # The C++ is compiled without optimization, which halves the build, and
  # the run still takes about a second.
  local start=$SECONDS
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module scan_shift_bench --Mdir "$folder/obj" -o bench -I"$folder" "${defines[@]}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$cells" scripts/scan_shift_clock_gate.sv "$folder/clock_gates.sv" sim/fakeram7_64x256.sv \
    "${sources[@]}" "$folder/netlist.v" scripts/scan_shift_bench.sv >"$folder/build.log" 2>&1; then
    fail "$level: verilator could not build the bench, see $folder/build.log"
    return
  fi
  local built=$((SECONDS - start))
  start=$SECONDS
  timeout 300 "$folder/obj/bench" +verilator+rand+reset+2 +verilator+seed+7 >"$folder/sim.log" 2>&1
  status=$?
  local ran=$((SECONDS - start))
  sed "s/^/$level: /" <(grep -E '^(PASS|FAIL|scan shift)' "$folder/sim.log")
  echo "$level: build $built s, simulation $ran s"
  if ((status != 0)) || ! grep -q '^scan shift:' "$folder/sim.log"; then
    fail "$level: the simulation did not finish, see $folder/sim.log"
    return
  fi

  # Every chain and the total give one verdict each.
  local results
  results=$(grep -c -E '^(PASS|FAIL)' "$folder/sim.log")
  if ((results != chains + 1)); then
    fail "$level: the bench gave $results verdicts for $chains chains and the total, see $folder/sim.log"
    return
  fi
  passed=$((passed + $(grep -c '^PASS' "$folder/sim.log")))
  failed=$((failed + $(grep -c '^FAIL' "$folder/sim.log")))
}

for level in "${levels[@]}"; do
  run_level "$level"
done

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))

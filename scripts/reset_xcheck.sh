#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
folder=build/checks_sim/reset
while getopts "r:o:" option; do
  case $option in
    r) rtl_dir=$OPTARG ;;
    o) folder=$OPTARG ;;
    *) echo "usage: $0 [-r RTL_FOLDER] [-o FOLDER] [rtl] [netlist]"; echo "0 passed, 1 failed"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
runs=("$@")
if ((${#runs[@]} == 0)); then
  runs=(rtl netlist)
fi

passed=0
failed=0
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
port_netlist=build/rx_port/1_synth.v
top_netlist=build/bremen_rx/1_synth.v
rm -rf "$folder"
mkdir -p "$folder"

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  if ((failed == 0 && passed > 0)); then
    exit 0
  fi
  exit 1
}

# CELL MODELS
# The kit's cells from their Liberty functions, and the integrated clock
# gates, which read_liberty leaves out, on the project's model.
liberty=()
for vt in LVT SLVT RVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("$kit/lib/NLDM/asap7sc7p5t_$group")
  done
done
if ! yosys -q -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $folder/cells.v" \
  >"$folder/cells.log" 2>&1; then
  fail "cell models: yosys could not read the kit's Liberty, see $folder/cells.log"
  finish
fi
for netlist in "$port_netlist" "$top_netlist"; do
  if [[ ! -f $netlist ]]; then
    fail "no synthesized netlist $netlist"
    finish
  fi
done
grep -oh 'ICG\w*_ASAP7_75t_\w*' "$port_netlist" "$top_netlist" | sort -u | while read -r master; do
  echo "module $master (input CLK, input ENA, input SE, output GCLK);"
  echo "  scan_shift_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done >"$folder/clock_gates.sv"
models=("$folder/cells.v" "$folder/clock_gates.sv" scripts/scan_shift_clock_gate.sv sim/fakeram7_64x256.sv)

# PARTITION RTL
# Icarus rejects concurrent assertions, so they are left out, and it cannot
# take a variable index into a multi-dimensional packed array. Where it
# cannot read the partition's RTL, the partition is simulated from its
# synthesized netlist in the RTL run too.
rtl_files=("$rtl_dir/bremen_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ $file == "$rtl_dir/bremen_pkg.sv" ]] || rtl_files+=("$file")
done
partition=()
if iverilog -g2012 -gno-assertions -o "$folder/rx_port.vvp" -s rx_port "${rtl_files[@]}" sim/fakeram7_64x256.sv \
  >"$folder/rx_port_rtl.log" 2>&1; then
  echo "rtl: Icarus reads the rx_port RTL"
else
  places=$(grep -o '[A-Za-z_]*\.sv:[0-9]*: error' "$folder/rx_port_rtl.log" | sed 's/: error//' | sort -u \
    | tr '\n' ' ' | sed 's/ $//')
  echo "rtl: Icarus cannot read the rx_port RTL (errors at ${places:-unknown places, see $folder/rx_port_rtl.log})"
  echo "rtl: the partitions are simulated from $port_netlist"
  partition=("$port_netlist")
  top_rtl=()
  for file in "${rtl_files[@]}"; do
    [[ $file == "$rtl_dir/rx_port.sv" ]] || top_rtl+=("$file")
  done
  rtl_files=("${top_rtl[@]}")
fi

# RUNS
for run in "${runs[@]}"; do
  case $run in
    rtl) sources=("${rtl_files[@]}" "${partition[@]}") ;;
    netlist) sources=("$port_netlist" "$top_netlist") ;;
    *) fail "$run: not a run of this check"; continue ;;
  esac
  start=$SECONDS
  if ! iverilog -g2012 -gno-assertions -o "$folder/$run.vvp" -s reset_xcheck_bench "${models[@]}" "${sources[@]}" \
    scripts/reset_xcheck_bench.sv >"$folder/$run.build.log" 2>&1; then
    fail "$run: Icarus could not build the bench, see $folder/$run.build.log"
    continue
  fi
  built=$((SECONDS - start))
  start=$SECONDS
  timeout 300 vvp -n "$folder/$run.vvp" >"$folder/$run.log" 2>&1
  status=$?
  ran=$((SECONDS - start))
  grep -E '^(PASS|FAIL|unknown|data|reset check)' "$folder/$run.log" | sed "s/^/$run: /"
  echo "$run: build $built s, simulation $ran s"
  if ((status != 0)) || ! grep -q '^reset check:' "$folder/$run.log"; then
    fail "$run: the simulation did not finish, see $folder/$run.log"
    continue
  fi
  results=$(grep -c -E '^(PASS|FAIL)' "$folder/$run.log")
  if ((results != 3)); then
    fail "$run: the bench gave $results verdicts instead of 3, see $folder/$run.log"
    continue
  fi
  passed=$((passed + $(grep -c '^PASS' "$folder/$run.log")))
  failed=$((failed + $(grep -c '^FAIL' "$folder/$run.log")))
done

finish

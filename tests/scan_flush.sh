#!/bin/bash
# Scan chain flush of the stitched netlist
set -uo pipefail
cd "$(dirname "$0")/.."
check=scan_flush
source tests/gate_sim.sh

# Usage: scan_flush.sh [final | NETLIST.v | DATABASE.odb] [OUT_DIR]
choice=${1:-final}
out=${2:-build/dft/scan_flush}
table=${CHAIN_TABLE-build/flow/checks/${VARIANT:-base}/scan_chains.csv}
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/sim" "$out/sim.log" "$out/chains.svh" "$out/netlist_sim.v" "$out"/[0-9]_*.v

require_tools python3 sed grep
require_icarus
require_files "${kit_models[@]}" "$sram_model" tests/scan_flush.sv tests/netlist_trace.py

# Take the furthest stage of the flow that is no older than the stitching
if [ "$choice" = final ]; then
  stitched="$results/3_6_scan.odb"
  choice=""
  if [ -s "$results/6_final.v" ] && { [ ! -e "$stitched" ] || [ "$results/6_final.v" -nt "$stitched" ]; }; then
    choice="$results/6_final.v"
  else
    for stage in 6_final 5_route 5_2_route 5_1_grt 4_cts 3_place 3_6_scan; do
      database="$results/$stage.odb"
      if [ -s "$database" ] && { [ ! -e "$stitched" ] || [ ! "$database" -ot "$stitched" ]; }; then
        choice=$database
        break
      fi
    done
  fi
  [ -n "$choice" ] || fail "no stitched netlist in $results"
  case "$choice" in
    */6_final.*) progress "final netlist: $choice" ;;
    *)
      progress "no final netlist yet, flushing the furthest stitched stage: $choice"
      stage_note=", not yet the final netlist"
      ;;
  esac
fi
select_netlist "$choice" "$out"
prepare_netlist "$netlist" "$out/netlist.v"

# Trace every chain and compare it with the stitching table
table_option=()
if [ -n "$table" ]; then
  if [ -s "$table" ]; then
    table_option=(--table "$table")
  else
    progress "no chain table at $table, chains are traced only"
  fi
fi
python3 tests/netlist_trace.py chains "$out/netlist.v" "$out/chains.svh" "${table_option[@]}" \
  --models "$stdcell" --extra-model "$sram_model" || fail "chains not traced, see the errors above"
delay_flops "$out/netlist.v" "$out"

# Compile the netlist with the kit's cell models
progress "compiling the netlist of $source_name"
start=$SECONDS
iverilog -g2012 -o "$out/sim" -s scan_flush -I "$out" tests/scan_flush.sv "${sim_sources[@]}" \
  > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "iverilog could not compile (see $out/compile.log)"
}
progress "compiled in $((SECONDS - start)) s"

# Shift the pattern through every chain
progress "simulating"
start=$SECONDS
timeout 900 stdbuf -oL vvp -n "$out/sim" > "$out/sim.log" 2>&1 &
simulator=$!
tail -n +1 -f "$out/sim.log" --pid=$simulator | grep --line-buffered -E "^(scan_flush|ERROR)"
wait $simulator
status=$?
progress "simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status (see $out/sim.log)"
judge_log "$out/sim.log" SCAN_FLUSH
echo "$check: PASS ($source_name${stage_note:-})"

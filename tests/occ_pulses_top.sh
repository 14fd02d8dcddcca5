#!/bin/bash
# OCC pulse count at one flop of each domain in the netlist
set -uo pipefail
cd "$(dirname "$0")/.."
check=occ_pulses_top
source tests/gate_sim.sh

# Usage: occ_pulses_top.sh [auto | synth | final | NETLIST.v | DATABASE.odb] [OUT_DIR]
choice=${1:-auto}
out=${2:-build/dft/occ_pulses_top}
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/sim" "$out/sim.log" "$out/probes.svh" "$out/netlist_sim.v"

require_tools python3 sed grep
require_icarus
require_files "${kit_models[@]}" "$sram_model" tests/occ_pulses.sh tests/occ_pulses_top.sv tests/netlist_trace.py
# Run the unit check of one rsp_occ first
progress "running the rsp_occ unit check, tests/occ_pulses.sh"
sh tests/occ_pulses.sh > "$out/unit.log" 2>&1 || {
  tail -20 "$out/unit.log"
  fail "rsp_occ unit check failed (see $out/unit.log)"
}
grep -E ": [0-9]+ pulses$" "$out/unit.log" | sed "s/^/$check: unit: /"

select_netlist "$choice" "$out"
prepare_netlist "$netlist" "$out/netlist.v"

# Find the two flops and prove their clocks by tracing to the OCCs
python3 tests/netlist_trace.py probes "$out/netlist.v" "$out/probes.svh" \
  --models "$stdcell" --extra-model "$sram_model" || fail "no probe flops traced"
delay_flops "$out/netlist.v" "$out"

# Compile the netlist with the kit's cell models
progress "compiling the netlist of $source_name"
start=$SECONDS
iverilog -g2012 -o "$out/sim" -s occ_pulses_top -I "$out" tests/occ_pulses_top.sv "${sim_sources[@]}" \
  > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "iverilog could not compile (see $out/compile.log)"
}
progress "compiled in $((SECONDS - start)) s"

# Step through the modes
progress "simulating"
start=$SECONDS
timeout 300 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
grep -E "^(occ_pulses_top|ERROR)" "$out/sim.log" | head -60
progress "simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status (see $out/sim.log)"
judge_log "$out/sim.log" OCC_TOP
echo "$check: PASS (rsp_occ alone and $source_name)"

#!/bin/bash
# Four-state reset check of the netlist
set -uo pipefail
cd "$(dirname "$0")/.."
check=reset_xcheck
source tests/gate_sim.sh

# Usage: reset_xcheck.sh [auto | synth | final | NETLIST.v | DATABASE.odb] [OUT_DIR]
choice=${1:-auto}
out=${2:-build/dft/reset_xcheck}
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/sim" "$out/sim.log" "$out/netlist_sim.v"

require_tools python3 sed grep
require_icarus
require_files "${kit_models[@]}" "$sram_model" tests/reset_xcheck.sv tests/netlist_trace.py
select_netlist "$choice" "$out"
prepare_netlist "$netlist" "$out/netlist.v"
delay_flops "$out/netlist.v" "$out"

# Compile the netlist with the kit's cell models
progress "compiling the netlist of $source_name"
start=$SECONDS
iverilog -g2012 -o "$out/sim" -s reset_xcheck tests/reset_xcheck.sv "${sim_sources[@]}" \
  > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "iverilog could not compile (see $out/compile.log)"
}
progress "compiled in $((SECONDS - start)) s"

# Simulate from an unknown state
progress "simulating"
start=$SECONDS
timeout 300 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
grep -E "^(reset_xcheck|ERROR)" "$out/sim.log"
progress "simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status (see $out/sim.log)"
judge_log "$out/sim.log" RESET_XCHECK
echo "$check: PASS ($source_name)"

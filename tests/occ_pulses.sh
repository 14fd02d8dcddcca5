#!/bin/sh
# OCC pulse count: four-state simulation of rsp_occ with the kit's ICG model
set -e
cd "$(dirname "$0")/.."
kit_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
out=build/tests/occ_pulses
if [ ! -f "$kit_model" ]; then
  echo "occ_pulses: missing kit cell model $kit_model"
  exit 1
fi
mkdir -p "$out"

echo "occ_pulses: compiling"
iverilog -g2012 -o "$out/sim" -s occ_pulses \
  rtl/rsp_sync.sv rtl/rsp_clock_gate.sv rtl/rsp_occ.sv tests/occ_pulses.sv "$kit_model" 2> "$out/compile.log" || {
  cat "$out/compile.log"
  exit 1
}

echo "occ_pulses: running"
timeout 120 vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^OCC PASS$" "$out/sim.log"

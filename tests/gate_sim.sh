# Gate-level simulation procedures, sourced by the netlist checks

results="build/flow/results/asap7/rsp/${VARIANT:-base}"
stdcell="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
kit_models=(
  "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$stdcell/empty.v"
)
sram_model=models/fakeram_256x64.sv

fail() {
  echo "$check: FAIL ($*)"
  exit 1
}

progress() {
  echo "$check: $*"
}

require_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
}

# Check for Icarus 13 or later, because Icarus 12 leaves the delayed timing
# check signals of the kit's models undriven and every flop stays unknown
require_icarus() {
  local version
  require_tools iverilog vvp
  version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -1)
  [ -n "$version" ] || fail "cannot read the version of iverilog"
  [ "$version" -ge 13 ] || fail "Icarus $version found, 13 or later needed for the kit's cell models"
}

require_files() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing file $file"
  done
}

# Write a database's netlist, for stages that leave no Verilog behind
write_netlist_from_db() {
  local database=$1
  local netlist=$2
  require_tools openroad
  progress "writing the netlist of $database"
  mkdir -p "$(dirname "$netlist")"
  DATABASE="$database" NETLIST="$netlist" timeout 600 openroad -no_splash -threads 1 -exit \
    tests/write_netlist.tcl > "$netlist.log" 2>&1 || fail "openroad could not write $netlist (see $netlist.log)"
  [ -s "$netlist" ] || fail "openroad wrote no $netlist"
}

# Pick the netlist: synth, final, auto (final unless older than synth) or a path
select_netlist() {
  local choice=$1
  local out=$2
  if [ "$choice" = auto ]; then
    choice=synth
    for final in "$results/6_final.v" "$results/6_final.odb"; do
      if [ -s "$final" ] && [ ! "$final" -ot "$results/1_synth.v" ]; then
        choice=final
        break
      fi
    done
    progress "auto: taking the $choice netlist"
  fi
  source_name=$choice
  case "$choice" in
    synth)
      netlist="$results/1_synth.v"
      source_name=$netlist
      ;;
    final)
      netlist="$results/6_final.v"
      source_name=$netlist
      if [ ! -s "$netlist" ] && [ -s "$results/6_final.odb" ]; then
        netlist="$out/6_final.v"
        source_name="$results/6_final.odb"
        write_netlist_from_db "$results/6_final.odb" "$netlist"
      fi
      ;;
    *.odb)
      [ -s "$choice" ] || fail "missing database $choice"
      netlist="$out/$(basename "$choice" .odb).v"
      write_netlist_from_db "$choice" "$netlist"
      ;;
    *)
      netlist="$choice"
      ;;
  esac
  [ -s "$netlist" ] || fail "missing netlist $netlist"
}

# The kit ships Verilog models of the RVT cells only. The LVT and SLVT cells
# have the same functions, so a copy of the netlist names the RVT models.
prepare_netlist() {
  local source=$1
  local copy=$2
  progress "preparing $copy from $source"
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$source" > "$copy"
  grep -q "^module rsp_top" "$copy" || fail "no module rsp_top in $source"
  if grep -qE "_ASAP7_75t_(L|SL)\b" "$copy"; then
    fail "cells of $source still name LVT or SLVT models"
  fi
}

# Delay every flop's output by 10 ps in a second copy, so that a clock tree of
# zero-delay buffers cannot race the data
delay_flops() {
  local copy=$1
  local out=$2
  python3 tests/netlist_trace.py delays "$copy" "$out/flops_delayed.v" --rewrite "$out/netlist_sim.v" \
    --check "$check" --models "$stdcell" --extra-model "$sram_model" || fail "netlist not read, see the error above"
  sim_sources=("$out/netlist_sim.v" "$out/flops_delayed.v" "$sram_model" "${kit_models[@]}")
}

# Judge a simulation log: every line understood, no error, one pass line
judge_log() {
  local log=$1
  local verdict=$2
  local known="^($check: |ERROR |$verdict (PASS|FAIL)|[^ ]+: \\\$finish called at )"
  local unknown
  unknown=$(grep -vcE "$known" "$log")
  [ "$unknown" -eq 0 ] || fail "$unknown lines of $log not understood, first: $(grep -vE "$known" "$log" | head -1)"
  failures=$(grep -cE "^(ERROR |$verdict FAIL)" "$log")
  [ "$failures" -eq 0 ] || fail "$failures error lines in $log"
  [ "$(grep -c "^$verdict PASS$" "$log")" -eq 1 ] || fail "no pass line in $log"
}

#!/bin/bash
# Ingress alignment shift equivalence proof
set -uo pipefail
source=$(realpath -e "${1:-rtl/rsp_rx_align.sv}" 2> /dev/null) || { echo "formal_rx_align_shift: FAIL: no alignment source ${1:-}"; exit 1; }
cd "$(dirname "$0")/.."
out=${2:-build/formal/rx_align_shift}

fail() {
  echo "formal_rx_align_shift: FAIL: $*"
  exit 1
}
progress() {
  echo "formal_rx_align_shift: $*"
}

for tool in sby yosys yosys-smtbmc z3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
out=$(realpath "$out")

# Write a variant of the source: name, replacement for ~head_first
variant() {
  local name=$1 term=$2
  sed -e 's/^module rsp_rx_align (/module rsp_rx_align_variant (/' \
      -e "s/(pop & ~head_first & in_packet & second_beat)/(pop \& $term \& in_packet \& second_beat)/" \
      "$source" > "$out/$name.sv"
  grep -q "^module rsp_rx_align_variant (" "$out/$name.sv" && grep -q "(pop & $term & in_packet" "$out/$name.sv" \
    || fail "the shift term was not found in $source"
}

# Run sby tasks on a variant: name, tasks; prints each task's verdict
run() {
  local name=$1
  shift
  rm -rf "$out/$name"_*
  ALIGN_SOURCE=$source ALIGN_VARIANT=$out/$name.sv timeout 500 \
    sby -j 2 -f --prefix "$out/$name" tests/formal/rx_align_shift.sby "$@" > "$out/$name.log" 2>&1
  grep -E "summary: +failed assertion|DONE \(" "$out/$name.log"
}

# Read a task's verdict: workdir
verdict() {
  [ -f "$1/status" ] && cut -d' ' -f1 "$1/status"
}

# Prove the variant with head_first stuck at 0 equal at the decoder outputs
progress "proving $source against a copy with head_first stuck at 0 in ~head_first"
variant stuck_low "~1'b0"
start=$SECONDS
run stuck_low prove trace
progress "sby finished after $((SECONDS - start)) s"
[ "$(verdict "$out/stuck_low_prove")" = PASS ] || fail "the equivalence proof did not pass (see $out/stuck_low.log)"
[ "$(verdict "$out/stuck_low_trace")" = PASS ] || fail "the bounded check from reset did not pass (see $out/stuck_low.log)"

# Check that the proof catches head_first stuck at 1, which drops the shift at the second beat
progress "checking a copy with head_first stuck at 1, which must fail"
variant stuck_high "~1'b1"
start=$SECONDS
run stuck_high trace
progress "sby finished after $((SECONDS - start)) s"
[ "$(verdict "$out/stuck_high_trace")" = FAIL ] && grep -q "summary: *failed assertion" "$out/stuck_high.log" \
  || fail "the copy with head_first stuck at 1 was not caught (see $out/stuck_high.log)"
progress "the copy with head_first stuck at 1 fails, as it must"

echo "formal_rx_align_shift: PASS"

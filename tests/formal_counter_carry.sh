#!/bin/bash
# Packet counter step and clear proof
set -uo pipefail
source=$(realpath -e "${1:-rtl/rsp_pkt_counters.sv}" 2> /dev/null) || { echo "formal_counter_carry: FAIL: no counter source ${1:-}"; exit 1; }
cd "$(dirname "$0")/.."
out=${2:-build/formal/counter_carry}

fail() {
  echo "formal_counter_carry: FAIL: $*"
  exit 1
}
progress() {
  echo "formal_counter_carry: $*"
}

for tool in sby yosys yosys-smtbmc z3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
out=$(realpath "$out")

# The package beside the counter source, as a patched copy has its own
package=$(dirname "$source")/rsp_pkg.sv
[ -f "$package" ] || fail "no rsp_pkg.sv beside $source"

# Run the proof on a counter source: name, file; sets rc and prints the last sby line
run() {
  local name=$1 file=$2
  rm -rf "${out:?}/$name"
  PACKAGE_SOURCE=$package COUNTER_SOURCE=$file timeout 150 sby -f -d "$out/$name" tests/formal/pkt_counter_carry.sby > "$out/$name.log" 2>&1
  rc=$?
  grep -E "summary: +failed assertion|DONE \(" "$out/$name.log"
}

# Prove the counters of the source
progress "proving the counter steps and clear of $source"
start=$SECONDS
run source "$source"
progress "sby returned $rc after $((SECONDS - start)) s"
[ "$rc" -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/source.log" \
  || fail "the proof did not pass on $source (see $out/source.log)"

# Check that the proof catches bit 23 of the packet count stuck at 0
progress "proving a copy with bit 23 of the packet count stuck at 0, which must fail"
sed "s/rx_packets <= rx_packets + 32'd1;/rx_packets <= (rx_packets + 32'd1) \& ~32'h0080_0000;/" "$source" > "$out/stuck_bit23.sv"
cmp -s "$source" "$out/stuck_bit23.sv" && fail "the packet count increment was not found in $source"
start=$SECONDS
run stuck_bit23 "$out/stuck_bit23.sv"
progress "sby returned $rc after $((SECONDS - start)) s"
[ "$rc" -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/stuck_bit23.log" \
  || fail "the copy with the stuck bit was not caught (see $out/stuck_bit23.log)"
grep -q "summary: *failed assertion .*rx_packets_step" "$out/stuck_bit23.log" \
  || fail "the copy with the stuck bit failed on another property (see $out/stuck_bit23.log)"
progress "the copy with the stuck bit fails, as it must"

# Check that the proof catches a clear that leaves the beat count as it was
progress "proving a copy whose clear skips the beat count, which must fail"
sed "s/      tx_beats <= '0;/      tx_beats <= reset ? '0 : tx_beats;/" "$source" > "$out/beats_kept.sv"
cmp -s "$source" "$out/beats_kept.sv" && fail "the beat count reset was not found in $source"
start=$SECONDS
run beats_kept "$out/beats_kept.sv"
progress "sby returned $rc after $((SECONDS - start)) s"
[ "$rc" -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/beats_kept.log" \
  || fail "the copy that skips the beat count was not caught (see $out/beats_kept.log)"
grep -q "summary: *failed assertion .*tx_beats_clear" "$out/beats_kept.log" \
  || fail "the copy that skips the beat count failed on another property (see $out/beats_kept.log)"
progress "the copy that skips the beat count fails, as it must"

# Check that the proof catches a clear that ignores the crossing reset
progress "proving a copy whose clear ignores the crossing reset, which must fail"
sed "s/ & ~crossing_reset & (counter_select.code == PKT_COUNT_CLEAR)/ \& (counter_select.code == PKT_COUNT_CLEAR)/" "$source" > "$out/no_crossing_reset.sv"
cmp -s "$source" "$out/no_crossing_reset.sv" && fail "the clear's crossing reset term was not found in $source"
start=$SECONDS
run no_crossing_reset "$out/no_crossing_reset.sv"
progress "sby returned $rc after $((SECONDS - start)) s"
[ "$rc" -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$out/no_crossing_reset.log" \
  || fail "the copy that ignores the crossing reset was not caught (see $out/no_crossing_reset.log)"
grep -q "summary: *failed assertion .*_step" "$out/no_crossing_reset.log" \
  || fail "the copy that ignores the crossing reset failed on another property (see $out/no_crossing_reset.log)"
progress "the copy that ignores the crossing reset fails, as it must"

echo "formal_counter_carry: PASS"

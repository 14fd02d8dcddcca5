#!/bin/bash
# Test-mode bypass of the descriptor FIFO's storage array, four-state
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/dft/fifo_bypass}

fail() {
  echo "fifo_bypass: FAIL: $*"
  exit 1
}
progress() {
  echo "fifo_bypass: $*"
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
mkdir -p "$out" || fail "cannot create $out"
[ -f rtl/rsp_async_fifo.sv ] || fail "rtl/rsp_async_fifo.sv is missing"
kit_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$kit_model" ] || fail "missing kit cell model $kit_model for the word clock gates"

# Run the test on a FIFO source: name, file; prints the verdict line
run() {
  local name=$1 source=$2
  rm -f "$out/$name" "$out/$name.log"
  iverilog -g2012 -o "$out/$name" -s fifo_bypass tests/fifo_bypass.sv rtl/rsp_sync.sv rtl/rsp_clock_gate.sv "$kit_model" "$source" > "$out/$name.compile.log" 2>&1 \
    || { cat "$out/$name.compile.log"; fail "iverilog could not compile $source"; }
  timeout 60 vvp -n "$out/$name" > "$out/$name.log" 2>&1
  grep -E "^FIFO_BYPASS (PASS|FAIL)" "$out/$name.log" | tail -1
}

# Check the RTL
progress "simulating the FIFO of rtl/rsp_async_fifo.sv"
verdict=$(run rtl rtl/rsp_async_fifo.sv)
grep -E "^(fifo_bypass|ERROR)" "$out/rtl.log"
[ "$verdict" = "FIFO_BYPASS PASS" ] || fail "${verdict:-no verdict} (see $out/rtl.log)"

# Check that the test catches a FIFO without the bypass
progress "simulating a copy without the bypass, which must fail"
sed 's/assign read_word = test_mode ? write_data : /assign read_word = /' rtl/rsp_async_fifo.sv > "$out/no_bypass.sv"
cmp -s rtl/rsp_async_fifo.sv "$out/no_bypass.sv" && fail "the bypass line was not found to remove"
verdict=$(run no_bypass "$out/no_bypass.sv")
[ "${verdict%%,*}" = "FIFO_BYPASS FAIL" ] || fail "the copy without the bypass was not caught (${verdict:-no verdict})"
progress "the copy without the bypass fails, as it must"

# Check that the test catches an array written during shift
progress "simulating a copy that writes the array during shift, which must fail"
sed 's/assign storage_write = write_enable & ~scan_enable;/assign storage_write = write_enable;/' \
  rtl/rsp_async_fifo.sv > "$out/shift_write.sv"
cmp -s rtl/rsp_async_fifo.sv "$out/shift_write.sv" && fail "the shift gate line was not found to remove"
verdict=$(run shift_write "$out/shift_write.sv")
[ "${verdict%%,*}" = "FIFO_BYPASS FAIL" ] || fail "the copy that writes during shift was not caught (${verdict:-no verdict})"
progress "the copy that writes during shift fails, as it must"

echo "fifo_bypass: PASS"

#!/usr/bin/env bash
# Hand-off read-back
set -euo pipefail

handoff=${1:?usage: tests/handoff_readback.sh HANDOFF_FOLDER}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON_EXE=${PYTHON_EXE:-python3}
corners="SS TT FF"
modes="func shift capture"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check that every view is there
echo "handoff_readback: views in $handoff"
files="rsp.gds rsp.lef rsp.v pin_order.csv"
for corner in $corners; do
  files="$files rsp_$corner.spef"
  for mode in $modes; do
    files="$files rsp_${mode}_$corner.lib rsp_${mode}_$corner.sdc"
  done
done
for file in $files; do
  test -s "$handoff/$file" || fail "$handoff/$file is missing or empty"
done

# Refuse constraints that read other files
if grep -En '^\s*(source|read_\w+|include)\b|[[:space:]{"]/[[:alnum:]_.]|\$(::)?env' "$handoff"/rsp_*.sdc; then
  fail "a hand-off SDC reads or names a file outside the folder"
fi

# Compare the layout, the abstract and the pin order
die=$(sed -n 's/^export DIE_AREA = //p' flow/floorplan_size.mk)
test -n "$die" || fail "no DIE_AREA in flow/floorplan_size.mk"
"$PYTHON_EXE" tests/handoff_readback.py "$handoff" "$die"

# Read a log and refuse errors and warnings
# The ASAP7 SIMPLE libraries give STA-1212 on output timing groups of a few
# cells in every session, so those lines alone are allowed.
check_log() {
  local log=$1
  local status=$2
  grep -E '^(FAIL|handoff_readback)' "$log" || true
  if [ "$status" -ne 0 ]; then
    tail -5 "$log"
    fail "$log ended with status $status"
  fi
  if grep -E '^\[ERROR|^Error|^\[WARNING|^Warning' "$log" \
      | grep -Ev "^\[WARNING STA-1212\] $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_"; then
    fail "$log has errors or warnings"
  fi
}

# Time the wrapper on the Liberty view in every mode and corner
for corner in $corners; do
  for mode in $modes; do
    log=$work/wrapper_${mode}_$corner.log
    status=0
    HANDOFF=$handoff CORNER=$corner MODE=$mode WORK=$work \
      openroad -no_splash -threads 1 -exit tests/handoff_readback.tcl > "$log" 2>&1 || status=$?
    check_log "$log" "$status"
  done
done

# Time the netlist with its parasitics and constraints at every corner
for corner in $corners; do
  for mode in $modes; do
    log=$work/netlist_${mode}_$corner.log
    status=0
    HANDOFF=$handoff CORNER=$corner MODE=$mode \
      openroad -no_splash -threads "${NUM_CORES:-4}" -exit tests/handoff_readback_flat.tcl > "$log" 2>&1 || status=$?
    check_log "$log" "$status"
  done
done

echo "handoff_readback: passed"

#!/usr/bin/env bash
# Hand-off constraints against the project's
set -euo pipefail

mode=${1:?usage: tests/handoff_constraints.sh MODE CORNER LOG_FOLDER}
corner=${2:?usage: tests/handoff_constraints.sh MODE CORNER LOG_FOLDER}
logs=${3:?usage: tests/handoff_constraints.sh MODE CORNER LOG_FOLDER}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export MODE=$mode CORNER=$corner ODB=${ODB:?ODB is not set} SPEF=${SPEF:?SPEF is not set} HANDOFF=${HANDOFF:?HANDOFF is not set}
result=$logs/handoff_constraints_${mode}_$corner.txt

fail() {
  echo "handoff_constraints: FAIL: $mode $corner: $*" | tee "$result"
  exit 1
}

# Check the inputs
mkdir -p "$logs"
rm -f "$result"
for file in "$ODB" "$SPEF" "constraints/rsp_$mode.sdc" "$HANDOFF/rsp_${mode}_$corner.sdc"; do
  test -s "$file" || fail "$file is missing or empty"
done
echo "handoff_constraints: $mode $corner, $HANDOFF/rsp_${mode}_$corner.sdc against constraints/rsp_$mode.sdc"

# Time each set of constraints in a session of its own
# OpenSTA removes constraints only in part, and the sign-off helper refuses to
# replace an input delay with a reference pin, so the sets never share one.
export SLACKS=$logs/handoff_constraints_${mode}_$corner.slacks
rm -f "$SLACKS"
for constraints in project handoff; do
  log=$logs/handoff_constraints_${mode}_${corner}_$constraints.log
  start=$SECONDS
  status=0
  CONSTRAINTS=$constraints openroad -no_splash -threads "${NUM_CORES:-4}" -exit tests/handoff_constraints.tcl \
    > "$log" 2>&1 || status=$?
  grep '^handoff_constraints:' "$log" || true
  echo "handoff_constraints: $mode $corner $constraints session took $((SECONDS - start)) s"

  # Refuse errors and warnings
  # The ASAP7 SIMPLE libraries give STA-1212 on output timing groups of a few
  # cells in every session, so those lines alone are allowed.
  if grep -E '^\[ERROR|^Error|^\[WARNING|^Warning' "$log" \
      | grep -Ev "^\[WARNING STA-1212\] $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_"; then
    fail "$log has errors or warnings"
  fi
  if [ "$status" -ne 0 ]; then
    grep "^handoff_constraints: FAIL: " "$log" | tail -1 > "$result" && exit 1
    fail "the $constraints session ended with status $status (see $log)"
  fi
done

# Keep the result line
grep "^handoff_constraints: PASS $mode $corner: " "$log" > "$result" || fail "no result line in $log"

#!/bin/bash
# Router violation check on broken reports
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/route_check_bad
mkdir -p "$out" || { echo "route_check_bad: FAIL: cannot create $out"; exit 1; }
command -v openroad > /dev/null || { echo "route_check_bad: FAIL: openroad not found"; exit 1; }

failures=0

# Run the check on one report: name, expected result (pass or fail)
check() {
  local name=$1 expected=$2
  if env DRC_REPORT="$out/$name.rpt" REPORT="$out/$name.txt" openroad -no_splash -exit flow/route_check.tcl \
      > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expected" ]; then
    echo "route_check_bad: $name: $result, as it must"
  else
    echo "route_check_bad: FAIL: $name: $result, expected $expected (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

# Write the reports
echo "route_check_bad: writing a clean, a short, a spacing, an unreadable and no report"
: > "$out/clean.rpt"
cat > "$out/short.rpt" <<'REPORT'
violation type: Short
	srcs: net:u_egress/data_17 net:u_egress/data_18
	congestion information:
	bbox = ( 101.5, 12.2 ) - ( 101.6, 12.3 ) on Layer M6
REPORT
cat > "$out/spacing.rpt" <<'REPORT'
violation type: Metal Spacing
	srcs: net:u_regs/state_1 PIN/VDD
	bbox = ( 40.0, 80.1 ) - ( 40.1, 80.2 ) on Layer M3
violation type: Metal Spacing
	srcs: net:u_regs/state_2 PIN/VDD
	bbox = ( 40.0, 80.4 ) - ( 40.1, 80.5 ) on Layer M3
REPORT
cat > "$out/unreadable.rpt" <<'REPORT'
violation type: Short
	bbox = ( 101.5, 12.2 ) - ( 101.6, 12.3 ) on Layer M6
REPORT
rm -f "$out/missing.rpt"

# Check each one
check clean pass
check short fail
check spacing fail
check unreadable fail
check missing fail

if [ "$failures" -ne 0 ]; then
  echo "route_check_bad: FAIL: $failures report(s) judged wrongly"
  exit 1
fi
echo "route_check_bad: PASS"

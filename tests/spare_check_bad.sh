#!/usr/bin/env bash
# Spare check on broken layouts
set -euo pipefail

good=$(realpath "${1:?usage: tests/spare_check_bad.sh GOOD_ODB [placed|final]}")
stage=${2:-final}
cd "$(dirname "$0")/.."
openroad_one="openroad -no_splash -threads 1 -exit"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL: $*"
  exit 1
}

# Run the check and keep its status
check() {
  local odb=$1
  local log=$2
  local status=0
  CHECK_STAGE=$stage ODB=$odb REPORT=$log.txt $openroad_one scripts/check_spares.tcl > "$log" 2>&1 || status=$?
  echo "$status"
}

# Make a broken copy of the good database
# The edits clear dont_touch first, because odb refuses to change the
# connections of a dont_touch cell or net.
break_copy() {
  local name=$1
  local script=$work/$name.tcl
  cat > "$script"
  if ! ODB_IN=$good ODB_OUT=$work/$name.odb $openroad_one "$script" > "$work/$name.edit.log" 2>&1; then
    tail -5 "$work/$name.edit.log"
    fail "could not make the $name copy"
  fi
  grep '^edit:' "$work/$name.edit.log"
}

# Require a failed check with the expected line
expect_miss() {
  local name=$1
  local line=$2
  local status
  status=$(check "$work/$name.odb" "$work/$name.log")
  if [ "$status" -eq 0 ]; then
    fail "the check passed the $name copy"
  fi
  if ! grep -qF -- "$line" "$work/$name.log"; then
    grep -E '^(FAIL|spare_check: FAIL)' "$work/$name.log" | head -5
    fail "the $name copy did not give: $line"
  fi
  echo "spare_check_bad: $name refused with: $line"
}

# Check the good database
echo "spare_check_bad: good database $good at stage $stage"
status=$(check "$good" "$work/good.log")
if [ "$status" -ne 0 ]; then
  grep -E '^(FAIL|spare_check)' "$work/good.log" | tail -10
  fail "the good database failed with status $status"
fi
tail -1 "$work/good.log"
clusters=$(grep -c '^spare_check: cluster ' "$work/good.log")
channels=$(grep -c '^spare_check: cluster channel' "$work/good.log" || true)

# Remove cluster fill3
echo "spare_check_bad: removing cluster fill3"
break_copy no_fill3 <<'EOF'
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[string match spare_fill3_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_fill3_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
if {!$removed} {
  error "edit: no spare_fill3_ cells"
}
puts "edit: removed $removed cells of fill3"
write_db $::env(ODB_OUT)
EOF
expect_miss no_fill3 "FAIL: $((clusters - channels - 1)) clusters and $channels in channels, the plan gives"

# Leave one NAND input floating
echo "spare_check_bad: disconnecting one NAND input"
break_copy floating_input <<'EOF'
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match spare_*_NAND2x1_* [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
set gate [$block findInst [lindex [lsort -dictionary $gates] 0]]
$gate setDoNotTouch 0
set iterm [$gate findITerm A]
set tie_net [$iterm getNet]
$tie_net setDoNotTouch 0
$iterm disconnect
$tie_net setDoNotTouch 1
$gate setDoNotTouch 1
puts "edit: [$gate getName]/A disconnected"
write_db $::env(ODB_OUT)
EOF
pin=$(sed -n 's/^edit: \(.*\) disconnected$/\1/p' "$work/floating_input.edit.log")
expect_miss floating_input "FAIL: $pin is on no net"

# Drive a neighbour's input from a spare output
echo "spare_check_bad: connecting a spare output to another spare input"
break_copy driven_output <<'EOF'
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match spare_*_NAND2x1_* [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]
set driver [$block findInst [lindex $gates 0]]
set cluster [lindex [split [$driver getName] _] 1]
set load [$block findInst [lindex [lsearch -all -inline $gates spare_${cluster}_NAND2x1_*] 1]]
foreach inst [list $driver $load] {
  $inst setDoNotTouch 0
}
set input [$load findITerm A]
set tie_net [$input getNet]
$tie_net setDoNotTouch 0
$input disconnect
$tie_net setDoNotTouch 1
set net [odb::dbNet_create $block spare_check_bad_net]
[$driver findITerm Y] connect $net
$input connect $net
foreach inst [list $driver $load] {
  $inst setDoNotTouch 1
}
puts "edit: [$driver getName]/Y drives [$load getName]/A"
write_db $::env(ODB_OUT)
EOF
output=$(sed -n 's/^edit: \(.*\) drives .*$/\1/p' "$work/driven_output.edit.log")
expect_miss driven_output "FAIL: $output drives net spare_check_bad_net, which reaches"

# Accept the same copy once the two spares are named as used by an ECO
echo "spare_check_bad: checking the same copy with both spares named in SPARES_USED"
used=$(sed -n 's/^edit: \(.*\)\/Y drives \(.*\)\/A$/\1 \2/p' "$work/driven_output.edit.log")
status=$(SPARES_USED=$used check "$work/driven_output.odb" "$work/driven_output_used.log")
if [ "$status" -ne 0 ]; then
  grep -E '^FAIL' "$work/driven_output_used.log" | head -5
  fail "the check refused the copy with $used named as used"
fi
echo "spare_check_bad: accepted with SPARES_USED=\"$used\""

echo "spare_check_bad: passed"

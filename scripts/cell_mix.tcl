# Cell count and threshold-voltage mix

# Planned size: the trial synthesis at NUM_READ_ENGINES 4 (specification, Sizing)
set planned 87618
set max_slvt_pct 32.0
set check $::env(CHECK)

read_db $::env(ODB)
set block [ord::get_db_block]
puts "cell_mix: $check on $::env(ODB)"

# Count logic cells by Vt
# Macros, taps, fillers and decaps are left out of both counts.
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    error "cell_mix: [$inst getName] is a $name, of no known Vt"
  }
  dict incr vt_count $vt
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$cells == 0} {
  error "cell_mix: no cells in $::env(ODB)"
}
set lines {}
lappend lines [format "cells %d, %.0f um2 (planned %d)" $cells $area $planned]
dict for {vt count} $vt_count {
  lappend lines [format "  %-2s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set slvt_pct [expr {100.0 * [dict get $vt_count SL] / $cells}]

# Judge the figure that was asked for
switch $check {
  cells {
    # The planned size is an estimate, not a limit, so the count is reported only.
    set failed 0
    lappend lines [format "cell_count: %d cells against the planned %d (%+.1f%%)" \
      $cells $planned [expr {100.0 * ($cells - $planned) / $planned}]]
  }
  slvt {
    set failed [expr {$slvt_pct > $max_slvt_pct}]
    lappend lines [format "slvt_share: %.1f%% of %d cells are SLVT, limit %.0f%%" $slvt_pct $cells $max_slvt_pct]
  }
  default {
    error "cell_mix: CHECK must be cells or slvt, not $check"
  }
}
set fp [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $fp $line
}
close $fp
if {$failed} {
  puts "cell_mix: $check FAILED"
  exit 1
}
puts "cell_mix: $check passed"

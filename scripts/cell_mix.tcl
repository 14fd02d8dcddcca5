# Cell count and threshold-voltage mix

set estimate 50000
set ceiling 100000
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
lappend lines [format "cells %d, %.0f um2 (estimate %d, ceiling %d)" $cells $area $estimate $ceiling]
dict for {vt count} $vt_count {
  lappend lines [format "  %-2s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set slvt_pct [expr {100.0 * [dict get $vt_count SL] / $cells}]

# Judge the figure that was asked for
switch $check {
  cells {
    set failed [expr {$cells > $estimate}]
    lappend lines [format "cell_count: %d cells against the specification's estimate of %d (%+.0f%%)" \
      $cells $estimate [expr {100.0 * ($cells - $estimate) / $estimate}]]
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

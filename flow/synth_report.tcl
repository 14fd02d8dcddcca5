# Synthesis figures

source flow/read_slow.tcl
read_db $::env(SYNTH_ODB)
read_sdc constraints/rsp_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, area and Vt
set cells 0
set area 0.0
set macros 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}

# Count flops by clock domain
# scan_clk reaches the domains through the OCCs as well, so each flop is
# counted under the PLL clock that reaches it.
set lines {}
lappend lines [format "cells %d" $cells]
lappend lines [format "cell_area_um2 %.1f" $area]
lappend lines [format "macros %d" $macros]
dict for {vt count} $vt_count {
  lappend lines [format "cells_%svt %d (%.1f%%)" [string tolower $vt] $count [expr {100.0 * $count / $cells}]]
}
proc flops_of {args} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells {*}$args] {
    if {![string match fakeram* [get_property $cell ref_name]]} {
      lappend flops $cell
    }
  }
  return $flops
}
lappend lines [format "flops %d" [llength [flops_of]]]
foreach clock {core_clk pkt_clk} {
  set flops [flops_of -clock $clock]
  set occ [llength [lsearch -all -glob [lmap flop $flops {get_full_name $flop}] u_occ_*]]
  lappend lines [format "flops_%s %d (of which %d in its OCC)" $clock [llength $flops] $occ]
}

set fp [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $fp $line
}
close $fp

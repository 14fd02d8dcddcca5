# Floorplan size from the synthesized netlist

set utilization 0.53
set aspect 2.2
set row_height 0.270
set site_width 0.054
set core_margin 2.16
set min_channel_width 14.0
set macro_pairs 5

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
# Flops that the scan swap will replace are counted at their scan twin's area.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]
      && ![string match u_occ_* [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr swapped
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[info exists ::env(STAND_IN_CELL_AREA)]} {
  puts "floorplan_size: stand-in cell area $::env(STAND_IN_CELL_AREA) um2 replaces $cell_area"
  set cell_area $::env(STAND_IN_CELL_AREA)
}

# Size the core at the starting utilization
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Check that the macro row fits along the north edge
set row_width [expr {$macro_count * $macro_width + $macro_pairs * $min_channel_width}]
if {$row_width > $core_width} {
  puts "floorplan_size: ERROR the macro row needs $row_width um and the core is $core_width um wide"
  exit 1
}
set channel_width [expr {($core_width - $macro_count * $macro_width) / $macro_pairs}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set fp [open $::env(SIZE_FILE) w]
puts $fp "# Floorplan size"
puts $fp "#"
puts $fp "# Written by flow/floorplan_size.tcl from the synthesized netlist."
if {[info exists ::env(STAND_IN_CELL_AREA)]} {
  puts $fp "# The cell area is a stand-in, not the synthesized one."
}
puts $fp [format "# Standard cells: %.1f um2, with %d flops at their scan twin's area." $cell_area $swapped]
puts $fp [format "# Macros: %d x %.2f um2 = %.1f um2." $macro_count [expr {$macro_area / $macro_count}] $macro_area]
puts $fp [format "# Core at %.0f%% utilization: (%.1f + %.1f) / %.2f = %.1f um2." \
  [expr {$utilization * 100}] $cell_area $macro_area $utilization $core_area]
puts $fp [format "# At %.1f:1, rounded up to whole rows (%.3f um) and sites (%.3f um): %.3f x %.3f um." \
  $aspect $row_height $site_width $core_width $core_height]
puts $fp [format "# Macro row: %d macros of %.2f um leave %d pin channels of %.2f um (at least %.1f)." \
  $macro_count $macro_width $macro_pairs $channel_width $min_channel_width]
puts $fp [format "# The die adds %.2f um on each side for the pins." $core_margin]
puts $fp [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $fp [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
close $fp
puts [format "floorplan_size: core %.3f x %.3f um, die %.3f x %.3f um, written to %s" \
  $core_width $core_height $die_width $die_height $::env(SIZE_FILE)]

# Macro row along the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Find the ten macros by master and name them by role
set context {}
set shadow {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {[regexp {ctx_ram_b(\d)_m(\d)} $name -> bank macro]} {
    dict set context $bank $macro $inst
  } elseif {[regexp {shadow_ram_(\d)} $name -> index]} {
    dict set shadow $index $inst
  } else {
    utl::error FLW 901 "macro $name is neither a context nor a shadow macro"
  }
}

# Order the pairs west to east: bank 0, bank 1, shadow, bank 2, bank 3
set pairs {}
foreach bank {0 1} { lappend pairs [list [dict get $context $bank 0] [dict get $context $bank 1]] }
lappend pairs [list [dict get $shadow 0] [dict get $shadow 1]]
foreach bank {2 3} { lappend pairs [list [dict get $context $bank 0] [dict get $context $bank 1]] }
set placed [llength [concat {*}$pairs]]
if {$placed != 10} {
  utl::error FLW 902 "found $placed of the ten macros"
}

# Share the free width out as five pin channels
# The pairs stand back to back, and the outer macros are flush with the core
# edges, so that no row narrower than a channel is left beside a macro.
set master [[lindex $pairs 0 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel [expr {($core_urx - $core_llx - 10 * $macro_width) / 5}]
set channel [expr {floor($channel / 0.054) * 0.054}]
if {$channel < 14.0} {
  utl::error FLW 903 "pin channels of $channel um are narrower than 14 um"
}
set slack [expr {$core_urx - $core_llx - 10 * $macro_width - 5 * $channel}]
set y [expr {$core_ury - $macro_height}]

# Place a macro, stepping it back inside the core where place_macro moves
# it onto its track grid
proc place_inside {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set over_x [expr {double([$box xMax] - [$core xMax]) / $dbu}]
    set over_y [expr {double([$box yMax] - [$core yMax]) / $dbu}]
    if {$over_x <= 0 && $over_y <= 0} return
    set x [expr {$x - max($over_x, 0) - 0.012 * ($over_x > 0)}]
    set y [expr {$y - max($over_y, 0) - 0.012 * ($over_y > 0)}]
  }
  utl::error FLW 904 "[$inst getName] does not fit inside the core"
}

# Place each pair with both pin edges facing its channel
# R180 puts the west macro's pins on its east edge and MX keeps the east
# macro's on its west edge. Both turn clk and addr_in to the south end.
set x [expr {$core_llx + $slack / 2}]
foreach pair $pairs {
  lassign $pair west east
  place_inside $west $x $y R180
  set x [expr {$x + $macro_width + $channel}]
  place_inside $east $x $y MX
  set x [expr {$x + $macro_width}]
}

# Fix the row and report it
foreach pair $pairs {
  foreach inst $pair {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-5s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
puts [format "macro row: channels of %.3f um" $channel]

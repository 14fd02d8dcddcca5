# Instance outlines for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fp [open $::env(BOXES) w]
puts $fp "# dbu $dbu"
set die [$block getDieArea]
puts $fp "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[$master isBlock] ? "macro" : [lindex [split $name /] 0]}]
  # Tree buffers named after a gated net are no unit of their own
  if {$unit eq $name || ![string match u_* $unit]} {
    set unit top
  }
  puts $fp "$unit $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $fp "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $fp
puts "layout_boxes: wrote $::env(BOXES) in units of 1/$dbu um"

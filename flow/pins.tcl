# Pin placement from the pin table

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Read the table that flow/pin_order.py wrote
set table $::env(PIN_ORDER)
set fp [open $table r]
gets $fp header
if {$header ne "edge,index,pin,direction,x_um,layer"} {
  utl::error FLW 911 "$table has an unexpected header: $header"
}
set count 0
while {[gets $fp line] >= 0} {
  lassign [split $line ,] edge index pin direction x layer
  if {[$block findBTerm $pin] eq "NULL"} {
    utl::error FLW 912 "pin $pin of $table is not a port of the design"
  }
  set y [expr {$edge eq "south" ? 0.0 : $die_top}]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.024 0.240} \
    -force_to_die_boundary
  incr count
}
close $fp

# Check that every port has a place
# The pins stay fixed, so that the flow's own pin placer leaves them alone.
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$count != $ports} {
  utl::error FLW 913 "$table places $count pins and the design has $ports ports"
}
puts "pins: placed $count pins from $table"

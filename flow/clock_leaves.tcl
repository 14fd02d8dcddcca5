# Clock leaves over the slew target

source scripts/read_corner.tcl
read_corner tt
read_db $::env(ODB)
set block [ord::get_db_block]

# Time the routed tree at TT, where the clock pin slew limit applies
set ::clock_tree_built 1
read_sdc constraints/rsp_func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# List the buffer that drives each register clock pin over the target
# The target stands 4 ps under the specification's 60 ps, because the ECO
# reroutes the leaf once its buffer is swapped.
set target 56.0
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_leaves: no slew at [get_full_name $pin]"
  }
  if {$slew <= $target} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "clock_leaves: [get_full_name $pin] has no tree buffer"
  }
  set name [$driver getName]
  if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
    dict set leaves $name $slew
  }
}

# Write the list for the ECO
set fp [open $::env(REPORT) w]
dict for {name slew} $leaves {
  set master [[[$block findInst $name] getMaster] getName]
  puts $fp [format "%s %s %.1f" $name $master $slew]
  puts [format "clock_leaves: %s (%s) drives a clock pin at %.1f ps at TT" $name $master $slew]
}
close $fp
puts "clock_leaves: [dict size $leaves] leaf buffers over $target ps"

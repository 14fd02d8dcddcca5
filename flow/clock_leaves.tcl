# Clock leaves over the slew target and late SRAM taps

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

# Find the latest flop of each clock
# The arrival is taken midway between early and late, so the SDC's derates cancel.
proc mid_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "clock_leaves: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

set flop_sum {}
set flop_count {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
    continue
  }
  set arrival [mid_arrival $pin]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $flop_count $name]} {
      dict set flop_count $name 0
      dict set flop_sum $name 0.0
    }
    dict incr flop_count $name
    dict set flop_sum $name [expr {[dict get $flop_sum $name] + $arrival}]
  }
}

# List the SRAM tap nets whose SRAMs are clocked well after the flops' mean
# Each SRAM's buffer hangs on the tap net of the nearest flop's leaf
# (flow/post_cts.tcl). The ECO moves the SRAM buffers of a listed net to a
# branch buffer of their own. The SRAMs are compared with the mean, not with
# the latest flop, because a leaf over the slew target, which the ECO swaps,
# can hold the latest flop as late as the SRAMs. On the two release 1.3
# layouts the late SRAMs stood 38 to 59 ps after the mean at TT, and the
# others from 18 ps before it to 9 ps after it.
set tap_margin 30.0
set taps {}
foreach pin $macro_pins {
  set arrival [mid_arrival $pin]
  set late 0
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $flop_count $name]} continue
    set mean [expr {[dict get $flop_sum $name] / [dict get $flop_count $name]}]
    puts [format "clock_leaves: %s at %.1f ps, %+.1f ps from the mean of %s's flops" \
      [get_full_name $pin] $arrival [expr {$arrival - $mean}] $name]
    if {$arrival > $mean + $tap_margin} {
      set late 1
      set offset [expr {$arrival - $mean}]
    }
  }
  if {!$late} continue
  set buffer "NULL"
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "clock_leaves: [get_full_name $pin] has no SRAM clock buffer"
  }
  set tap [[[$buffer findITerm A] getNet] getName]
  puts "clock_leaves: tap net $tap is late"
  if {![dict exists $taps $tap] || [dict get $taps $tap] < $offset} {
    dict set taps $tap $offset
  }
}

# Write the lists for the ECO
set fp [open $::env(REPORT) w]
dict for {name slew} $leaves {
  set master [[[$block findInst $name] getMaster] getName]
  puts $fp [format "%s %s %.1f" $name $master $slew]
  puts [format "clock_leaves: %s (%s) drives a clock pin at %.1f ps at TT" $name $master $slew]
}
dict for {tap lateness} $taps {
  puts $fp [format "sram_tap %s %.1f" $tap $lateness]
}
close $fp
puts "clock_leaves: [dict size $leaves] leaf buffers over $target ps, [dict size $taps] SRAM tap nets late"

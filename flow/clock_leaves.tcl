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

set latest_flop {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
    continue
  }
  set arrival [mid_arrival $pin]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $latest_flop $name] || [dict get $latest_flop $name] < $arrival} {
      dict set latest_flop $name $arrival
    }
  }
}

# List the SRAM tap nets whose SRAMs are clocked as late as the latest flop
# Each SRAM's buffer hangs on the tap net of the nearest flop's leaf
# (flow/post_cts.tcl). The ECO moves the SRAM buffers of a listed net to a
# branch buffer of their own. The 10 ps margin is taken at TT, because the
# same SRAMs stood 10 to 15 ps after the latest flop at SS and only 2 to 4 ps
# after it at TT.
set tap_margin 10.0
set taps {}
foreach pin $macro_pins {
  set arrival [mid_arrival $pin]
  set late 0
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $latest_flop $name] && $arrival > [dict get $latest_flop $name] - $tap_margin} {
      set late 1
      set latest [dict get $latest_flop $name]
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
  puts [format "clock_leaves: %s at %.1f ps, within %.0f ps of the latest flop at %.1f ps or after it, tap net %s" \
    [get_full_name $pin] $arrival $tap_margin $latest $tap]
  if {![dict exists $taps $tap] || [dict get $taps $tap] < $arrival - $latest} {
    dict set taps $tap [expr {$arrival - $latest}]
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

# Word gates on the register tree

# The FIFOs and the packet-domain settings clock each word through a gate of
# its own. The tree builder gives these word gates a tree of their own beside
# the registers' tree, behind a split buffer, and delays one tree to match the
# other. That adds a buffer and the load of both trees to every register's
# insertion delay. The gates' tree, the split buffer and the delay buffers are
# removed, and each unit's gates take their clock from a buffer of their own,
# hung on the register tree net whose arrival brings the words' flops to the
# registers' mean arrival. Sourced by the clock tree hook after the trunks are
# rebuilt.

set ::word_gate_pattern {*u_word_gate/u_icg}
set ::word_gate_reach 100.0

proc word_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc word_gate_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 980 "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 981 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# Collect the register clock pins and tree buffers below a net
proc word_gate_tree {net} {
  set registers {}
  set buffers {}
  if {$net eq "NULL"} {
    return [list $registers $buffers]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFHQN)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
      lassign [word_gate_tree [[$inst findITerm Y] getNet]] below_registers below_buffers
      lappend registers {*}$below_registers
      lappend buffers {*}$below_buffers
    }
  }
  return [list $registers $buffers]
}

proc word_gate_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc word_gate_mean {registers} {
  if {![llength $registers]} {
    utl::error FLW 984 "no register to average"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [word_gate_arrival $register]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Tell a buffer or inverter whose loads are only dummy loads, which the tree
# builder leaves without an output net
proc dummy_branch {inst} {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 1
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![dummy_branch [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# Remove a dummy branch, and return the number of cells removed
proc destroy_branch {inst} {
  set output [[$inst findITerm Y] getNet]
  set loads {}
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  set count 1
  foreach load $loads {
    incr count [destroy_branch $load]
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  return $count
}

# Take the middle level out of a word's tree
# The tree builder gives each word three levels of buffers below its gate. The
# top buffer, made strong, drives the word's leaf buffers itself.
proc flatten_word_tree {gate} {
  set gated [[$gate findITerm GCLK] getNet]
  set top {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend top [$iterm getInst]
    }
  }
  if {[llength $top] != 1 || ![string match BUF* [[$top getMaster] getName]]} {
    return 0
  }
  set top_net [[$top findITerm Y] getNet]
  set leaves {}
  set inner {}
  set pending [list $top_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set drives_registers 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$load getInst] getMaster] getName]]} {
          set drives_registers 1
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      } else {
        lappend inner $inst
        lappend pending $output
      }
    }
  }
  if {![llength $inner]} {
    return 0
  }
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $top_net
  }
  foreach buffer $inner {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  $top swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

  # Take the tree's non-default rule off the widened net
  # With it, global routing stopped on the net with a heap underflow (GRT-0183).
  $top_net setNonDefaultRule NULL
  return [llength $inner]
}

proc hang_word_gates {domain merge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$merge findITerm Y] getNet]

  # Find the domain's word gates and the buffers between them and the root
  set gates {}
  set gate_side {}
  foreach inst [$block getInsts] {
    if {![string match $::word_gate_pattern [string map {\\ {}} [$inst getName]]]} continue
    set net [[$inst findITerm CLK] getNet]
    set buffers {}
    while {$net ne $root} {
      set buffer [word_gate_driver $net]
      if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} break
      lappend buffers $buffer
      set net [[$buffer findITerm A] getNet]
    }
    if {$net ne $root} continue
    lappend gates $inst
    foreach buffer $buffers {
      dict set gate_side $buffer 1
    }
  }
  if {![llength $gates]} {
    puts "word_gates: no word gate below [$merge getName]"
    return
  }

  # Take the middle level out of every word's tree
  set removed_levels 0
  foreach gate $gates {
    incr removed_levels [flatten_word_tree $gate]
  }
  puts "word_gates: $removed_levels middle buffers taken out of the words' trees below [$merge getName]"

  # Give the gates the OCC gates' cell
  # ICGx1 in RVT took 73 ps into its word's tree, which left the words late
  # enough to move the registers' mean arrival that the port budgets count from.
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  }

  # Measure each gate's own latency, from its clock pin to its flops
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latency {}
  foreach gate $gates {
    lassign [word_gate_tree [[$gate findITerm GCLK] getNet]] registers
    if {![llength $registers]} {
      utl::error FLW 982 "[$gate getName] clocks no register"
    }
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [word_gate_arrival $register]}]
    }
    dict set latency $gate [expr {$sum / [llength $registers] - [word_gate_arrival [$gate findITerm CLK]]}]
  }

  # Take the gates off and remove the buffers left without loads
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach buffer [dict keys $gate_side] {
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads} continue
      dict unset gate_side $buffer
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }

  # Remove the branches that end only in the tree builder's dummy loads
  # With the settings' gates the builder hung a delay chain ending in a dummy
  # load on the root. Left there, it kept the split buffer in every register's
  # path below.
  set branches {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [dummy_branch [$iterm getInst]]} {
      lappend branches [$iterm getInst]
    }
  }
  foreach branch $branches {
    incr removed [destroy_branch $branch]
  }

  # Drive the register tree from the root again
  # The split buffer and the delay buffers that matched the gates' tree are
  # bypassed while the root drives nothing else.
  set bypassed 0
  while 1 {
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set split [[lindex $loads 0] getInst]
    if {![regexp {^(clkbuf_regs_|delaybuf_)} [$split getName]]} break
    set output [[$split findITerm Y] getNet]
    [$split findITerm A] disconnect
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    odb::dbInst_destroy $split
    odb::dbNet_destroy $output
    incr bypassed
  }

  # Put the merge gate back beside the OCC's PLL gate, which the split moved
  set pll_gate [$block findInst [string map {/ \\/} "u_occ_$domain/u_pll_gate/u_icg"]]
  if {$pll_gate ne "NULL"} {
    set box [$pll_gate getBBox]
    $merge setLocation [$box xMax] [$box yMin]
    $merge setPlacementStatus PLACED
  }

  # Group the gates by the unit that holds them
  set groups {}
  foreach gate $gates {
    dict lappend groups [lindex [split [string map {\\ {}} [$gate getName]] /] 0] $gate
  }
  dict for {unit unit_gates} $groups {
    hang_gate_group $domain $unit $unit_gates $root $merge $latency $removed $bypassed
  }
}

# Drive one unit's gates from a buffer of their own at their centroid
# The gates of one unit sit together, so one buffer keeps the tap's wire off
# their clock pins.
proc hang_gate_group {domain unit gates root merge latency removed bypassed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set word_latency 0.0
  foreach gate $gates {
    lassign [word_gate_centre $gate] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set word_latency [expr {$word_latency + [dict get $latency $gate]}]
  }
  set centre_x [expr {$sum_x / [llength $gates]}]
  set centre_y [expr {$sum_y / [llength $gates]}]
  set word_latency [expr {$word_latency / [llength $gates]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] word_gate_clock_buffer_${domain}_$unit]
  $buffer setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block word_gate_clock_${domain}_$unit]
  $gate_net setSigType CLOCK
  [$buffer findITerm Y] connect $gate_net
  foreach gate $gates {
    [$gate findITerm CLK] connect $gate_net
  }

  # Find the register tree nets that the buffer can take its clock from
  # The registers exclude every unit's word flops, which hang below the gates.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [word_gate_tree $root] registers buffers
  set mean [word_gate_mean $registers]
  set reach [expr {$::word_gate_reach * $dbu}]
  set taps {}
  foreach candidate [concat [list $merge] $buffers] {
    if {$candidate eq $merge} {
      set net $root
      set arrival [word_gate_arrival [$merge findITerm Y]]
    } else {
      set net [[$candidate findITerm A] getNet]
      set arrival [word_gate_arrival [$candidate findITerm A]]
    }
    lassign [word_gate_centre $candidate] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > $reach} continue
    lappend taps [list $net $arrival]
  }
  if {![llength $taps]} {
    utl::error FLW 983 "no register tree net within $::word_gate_reach um of the word gates below [$merge getName]"
  }

  # Take the tap whose arrival brings the words to the mean, then correct by what they miss
  # The buffer's own delay is taken as 30 ps until it is measured.
  set target [expr {$mean - $word_latency - 30.0}]
  set chosen {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set best {}
    foreach tap $taps {
      if {![llength $best] || abs([lindex $tap 1] - $target) < abs([lindex $best 1] - $target)} {
        set best $tap
      }
    }
    if {$best eq $chosen} break
    set chosen $best
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $chosen 0]
    estimate_parasitics -placement
    set words {}
    foreach gate $gates {
      lassign [word_gate_tree [[$gate findITerm GCLK] getNet]] gate_registers
      lappend words {*}$gate_registers
    }
    set miss [expr {[word_gate_mean $words] - $mean}]
    puts [format "word_gates: pass %d, %s taps a net at %.1f ps, words %.1f ps from the registers' mean" \
      $pass [$buffer getName] [lindex $chosen 1] $miss]
    if {abs($miss) < 10.0} break
    set target [expr {[lindex $chosen 1] - $miss}]
  }
  puts [format "word_gates: %d gates below %s hung on the register tree (mean arrival %.1f ps), %d buffers removed, %d bypassed" \
    [llength $gates] [$merge getName] $mean $removed $bypassed]
}

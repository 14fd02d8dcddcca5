# Timing repair after the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the cell that drives a net, or NULL for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Place a new cell at a point; detailed placement legalizes it
proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Rebuild the trunks from the clock pins to the OCC gates
# The tree builder gives each gate a tree of its own, two buffers placed at
# the gate, so the port drives the whole wire from the north edge. One strong
# buffer at the pin drives the trunk instead, and the gates' buffers go.
foreach {port pattern} {core_clk *u_pll_gate* pkt_clk *u_pll_gate* scan_clk *u_scan_gate*} {
  set port_net [[$block findBTerm $port] getNet]

  # Find the gates of this clock and the tree buffers between them and the port
  set gates {}
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match u_occ_* [$inst getName]] || ![string match $pattern [$inst getName]]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set buffers {}
    while {[set buffer [driver_of $net]] ne "NULL"} {
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 952 "[$inst getName] is clocked through [$buffer getName], which is no tree buffer"
      }
      lappend buffers $buffer
      set net [[$buffer findITerm A] getNet]
    }
    if {$net ne $port_net} continue
    lappend gates $clock_pin
    foreach buffer $buffers {
      dict set chain $buffer 1
    }
  }
  if {![llength $gates]} {
    utl::error FLW 955 "no OCC gate is clocked from $port"
  }

  # Check that those buffers drive nothing but each other and the gates
  foreach buffer [dict keys $chain] {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [lsearch -exact $gates $iterm] >= 0} continue
      if {![dict exists $chain [$iterm getInst]]} {
        utl::error FLW 953 "[$buffer getName] on the way to the $port gates also drives [[$iterm getInst] getName]"
      }
    }
  }

  # Remove them, with the nets between them
  foreach buffer [dict keys $chain] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # Drive the gates and the rest of the port's loads from a buffer at the pin
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set trunk_buffer [place_cell BUFx16f_ASAP7_75t_SL ${port}_trunk_buffer \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - 2 * 270}]]
  set trunk [odb::dbNet_create $block ${port}_trunk]
  $trunk setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  foreach gate $gates {
    $gate disconnect
    $gate connect $trunk
  }
  [$trunk_buffer findITerm A] connect $port_net
  [$trunk_buffer findITerm Y] connect $trunk
  puts "post_cts: $port trunk drives [llength $gates] gates, [llength [dict keys $chain]] tree buffers removed"
}

# Collect the flop clock pins below a clock net, through the tree's buffers
# The tree builder's dummy loads are buffers with no output net.
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } elseif {[string match BUF* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

# Clock each SRAM from a buffer of its own at its clock pin
# The macro's clock pin is 25 fF, too much to hang on a leaf net. Its buffer
# takes the input of the leaf buffer of the nearest flop, so that it stands at
# the same level of the tree as that leaf. The pins were taken off before the
# tree was built (flow/clock_prepare.tcl), which also found each OCC's OR gate.
set sinks_of {}
foreach entry $::sram_clock_pins {
  lassign $entry inst domain
  if {![dict exists $sinks_of $domain]} {
    dict set sinks_of $domain [tree_sinks [[[lindex [occ_parts $domain] 1] findITerm Y] getNet]]
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance 0
  foreach sink [dict get $sinks_of $domain] {
    set box [$sink getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 951 "no flop of u_occ_$domain for the clock pin of [$inst getName]"
  }
  set leaf_buffer [driver_of [$best getNet]]
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    utl::error FLW 954 "[[$best getInst] getName] has no leaf buffer"
  }
  set name [string map {\\/ _ \\[ _ \\] _} [$inst getName]]
  set buffer [place_cell BUFx8_ASAP7_75t_SL ${name}_clock_buffer $pin_x [expr {$pin_y - 2 * 270}]]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "post_cts: %s clocked beside %s (%.1f um from its pin)" [$inst getName] [$leaf_buffer getName] \
    [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree stands and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(RSP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Join the clock and repair buffers to the supplies
global_connect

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

# Hang the FIFO word gates on the register trees
source [file join [file dirname [info script]] word_gates.tcl]
foreach domain {core pkt} {
  hang_word_gates $domain [lindex [occ_parts $domain] 1]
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

# Reorder each scan chain by leaf buffer
# The chains are cut from a serpentine of the placed flops, which crosses the
# tree's leaf clusters every few flops, so a shift path often joins two leaves
# and takes their skew. Each chain keeps its flops and now visits the flops of
# one leaf together, leaf after leaf from west to east, so that most shift
# paths start and end on one leaf buffer.
proc leaf_of {flop} {
  return [driver_of [[$flop findITerm CLK] getNet]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre_of $first] x1 y1
  lassign [centre_of $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A chain starts at its scan input's buffer (flow/scan_chains.tcl)
proc chain_start {block chain} {
  set buffer [$block findInst "scan_in_buffer_$chain"]
  if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} {
    utl::error FLW 959 "scan_in\[$chain\] has no scan_in_buffer_$chain"
  }
  return [[$buffer findITerm Y] getNet]
}

proc chain_flops {block chain} {
  set flops {}
  set net [chain_start $block $chain]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} break
    lappend flops $next
    if {[llength $flops] > 100000} {
      utl::error FLW 957 "scan chain $chain does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $net} {
    utl::error FLW 956 "scan chain $chain does not end at scan_out_buffer_$chain"
  }
  return $flops
}

proc leaf_crossings {flops} {
  set count 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    if {[leaf_of $launch] ne [leaf_of $capture]} {
      incr count
    }
  }
  return $count
}

# Read the rule for chain ends, as at stitching
source [file join [file dirname [info script]] chain_ends.tcl]
read_chain_end_rule $block

# Read the domain of each chain from the stitching table
set table_file $::env(CHAIN_TABLE)
set table [open $table_file r]
gets $table
set chain_domain {}
while {[gets $table line] >= 0} {
  lassign [split $line ,] chain domain
  dict set chain_domain $chain $domain
}
close $table

set table [open $table_file w]
puts $table "chain,domain,position,flop,x_um,y_um"
set summary {}
for {set chain 0} {[dict exists $chain_domain $chain]} {incr chain} {
  set flops [chain_flops $block $chain]
  set before [leaf_crossings $flops]

  # Order the leaves by the mean x of their flops
  set members {}
  foreach flop $flops {
    dict lappend members [leaf_of $flop] $flop
  }
  set leaves {}
  dict for {leaf group} $members {
    set sum 0
    foreach flop $group {
      incr sum [lindex [centre_of $flop] 0]
    }
    lappend leaves [list [expr {double($sum) / [llength $group]}] $leaf]
  }

  # Walk each leaf's flops from the nearest to the last one placed
  set ordered {}
  foreach entry [lsort -real -index 0 $leaves] {
    set remaining [dict get $members [lindex $entry 1]]
    while {[llength $remaining]} {
      set best 0
      if {[llength $ordered]} {
        set best_distance [distance [lindex $ordered end] [lindex $remaining 0]]
        for {set index 1} {$index < [llength $remaining]} {incr index} {
          set candidate [distance [lindex $ordered end] [lindex $remaining $index]]
          if {$candidate < $best_distance} {
            set best $index
            set best_distance $candidate
          }
        }
      } else {
        set best_x [lindex [centre_of [lindex $remaining 0]] 0]
        for {set index 1} {$index < [llength $remaining]} {incr index} {
          set candidate [lindex [centre_of [lindex $remaining $index]] 0]
          if {$candidate < $best_x} {
            set best $index
            set best_x $candidate
          }
        }
      }
      lappend ordered [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
    }
  }

  # Keep synchronizer stages and crossing sources off the chain end
  set ordered [clear_chain_end $ordered "post_cts: scan chain $chain"]

  # Connect each scan input to the new previous output
  set previous [chain_start $block $chain]
  set position 0
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    lassign [centre_of $flop] x y
    puts $table [format "%d,%s,%d,%s,%.3f,%.3f" $chain [dict get $chain_domain $chain] $position [$flop getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }

  # Drive the scan output from the new last flop, with its buffer beside it
  # The chain can now end at the far side of the block from its pin, and the
  # design repair leaves port nets alone, so the buffer is made stronger.
  set buffer [$block findInst "scan_out_buffer_$chain"]
  $buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  lassign [centre_of [lindex $ordered end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: scan chain $chain, [llength $ordered] flops, links between leaves $before before, [leaf_crossings $ordered] after"

  set length [llength $ordered]
  lappend summary [format "%-5d %-4s %6d %10d  %-8s  %s -> %s" $chain [dict get $chain_domain $chain] $length $length \
    [expr {$length % 2 ? "inverted" : "true"}] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
close $table
if {$chain == 0} {
  utl::error FLW 958 "no scan chain in $table_file"
}

# Write the summary again with the new chain ends
set fp [open $::env(CHAIN_SUMMARY) w]
puts $fp [format "%-5s %-4s %6s %10s  %-8s  %s" chain clock flops inversions scan_out "first flop -> last flop"]
foreach line $summary {
  puts $fp $line
}
close $fp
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

# Check the chain ends again after the repair
check_chain_ends $block

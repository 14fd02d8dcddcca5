# Scan chain stitching

set chains_per_domain {pkt 12 core 4}
set max_chain 900
set band_height 3.24

read_db $::env(PLACED_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net forward through buffers to the flops it clocks
proc clocked_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend flops {*}[clocked_flops [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops {*}[clocked_flops [[$inst findITerm GCLK] getNet]]
    }
  }
  return $flops
}

# Find each domain's flops behind its OCC
# The OCC's OR gate lost its hierarchical name in synthesis, so it is found as
# the load of the PLL gate's output. Flattened names keep their hierarchy as
# escaped slashes.
set domains {}
foreach domain {core pkt} {
  set gate [$block findInst [string map {/ \\/} "u_occ_$domain/u_pll_gate/u_icg"]]
  if {$gate eq "NULL"} {
    utl::error FLW 931 "no PLL gate in u_occ_$domain"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set merge "NULL"
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set merge [$iterm getInst]
    }
  }
  if {$merge eq "NULL" || ![string match OR2* [[$merge getMaster] getName]]} {
    utl::error FLW 932 "the PLL gate of u_occ_$domain drives no OR gate"
  }
  set flops [clocked_flops [[$merge findITerm Y] getNet]]
  dict set domains $domain $flops
  puts "scan_chains: $domain domain, [llength $flops] scan flops behind [$merge getName]"
}

# Check that every scan flop belongs to one domain
set counted [expr {[llength [dict get $domains core]] + [llength [dict get $domains pkt]]}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$counted != $scan_flops} {
  utl::error FLW 933 "$counted flops found behind the OCCs, $scan_flops scan flops in the design"
}

# Order each domain in a serpentine of horizontal bands and cut it into chains
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set band [expr {round($band_height * $dbu)}]
set chains {}
foreach {domain count} $chains_per_domain {
  set flops [dict get $domains $domain]
  set rows {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend rows [list $row $x $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {lindex $entry 2}]
  set total [llength $ordered]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $max_chain} {
    utl::error FLW 934 "$domain needs chains of $length flops, over $max_chain"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [list $domain [lrange $ordered $first $last]]
  }
}

# Number the chains west to east, packet domain first
set numbered {}
foreach entry $chains {
  lassign $entry domain flops
  set sum 0
  foreach inst $flops {
    incr sum [lindex [centre $inst] 0]
  }
  lappend numbered [list [expr {$domain eq "pkt" ? 0 : 1}] [expr {$sum / [llength $flops]}] $entry]
}
set chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $numbered]] {lindex $entry 2}]

# Keep synchronizer stages and crossing sources off the chain ends
source [file join [file dirname [info script]] chain_ends.tcl]
read_chain_end_rule $block
set fixed {}
foreach entry $chains {
  lassign $entry domain flops
  lappend fixed [list $domain [clear_chain_end $flops "scan_chains: chain [llength $fixed]"]]
}
set chains $fixed

# A point inside the core next to a port's pin
proc pin_point {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Stitch each chain from its scan_in port to its scan_out port
# scan_out is tied low in the RTL, so the tie cell is removed and a buffer
# beside the last flop drives the port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set table [open $::env(CHAIN_TABLE) w]
puts $table "chain,domain,position,flop,x_um,y_um"
set summary {}
set chain 0
foreach entry $chains {
  lassign $entry domain flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 935 "no scan_in or scan_out port for chain $chain"
  }

  # Buffer the scan input at its pin
  # Every digital port meets a buffer first. The chain starts at the buffer's
  # output, which the chain reorder after the tree (flow/post_cts.tcl) keeps.
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    utl::error FLW 937 "scan_in\[$chain\] already drives [llength [$port_net getITerms]] pins before stitching"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lassign [pin_point $scan_in] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [centre $inst] x y
    puts $table [format "%d,%s,%d,%s,%.3f,%.3f" $chain $domain $position [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }

  # Replace the tie on the output by a buffer from the last flop
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 936 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  # The chain inverts once a flop, because SDFH has only QN
  set length [llength $flops]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  lappend summary [format "%-5d %-4s %6d %10d  %-8s  %s -> %s" $chain $domain $length $length $polarity \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $table

# Legalize the port buffers and join them to the supplies
global_connect
detailed_placement
check_placement

# Write the summary
set fp [open $::env(CHAIN_SUMMARY) w]
set header [format "%-5s %-4s %6s %10s  %-8s  %s" chain clock flops inversions scan_out "first flop -> last flop"]
foreach line [concat [list $header] $summary] {
  puts $line
  puts $fp $line
}
close $fp

# Check the chain ends again on the stitched netlist
check_chain_ends $block
write_db $::env(PLACED_OUT)
puts "scan_chains: [llength $chains] chains stitched, written to $::env(PLACED_OUT)"

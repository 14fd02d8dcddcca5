# Clock tree preparation

# Model clock wire on M5
# The platform's clock estimate (51 ohm/um) is for the lower layers. The tree
# is routed on M4 and above, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find each OCC's cells and the OR gate that merges its two gates
# The OR gate lost its hierarchical name in synthesis, so it is found as the
# load of the PLL gate's output.
proc occ_parts {domain} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "u_occ_$domain\\\\/*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  set gate [$block findInst [string map {/ \\/} "u_occ_$domain/u_pll_gate/u_icg"]]
  set merge "NULL"
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set merge [$iterm getInst]
    }
  }
  if {$merge eq "NULL" || ![string match OR2* [[$merge getMaster] getName]]} {
    utl::error FLW 941 "the PLL gate of u_occ_$domain drives no OR gate"
  }
  return [list $cells $merge]
}

# Find the OCC's gates between its named cells
# Synthesis renamed them, so they are found as drivers whose loads all lie in
# the OCC. Ports stop the search, so that the input buffers stay at their pins.
proc occ_logic {cells} {
  set members {}
  foreach inst $cells {
    dict set members $inst 1
  }
  set found {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver "NULL"
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL" || [dict exists $members $driver]} continue
        if {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
        set inside 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set inside 0
          }
        }
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
            set inside 0
          }
        }
        if {$inside} {
          dict set members $driver 1
          lappend found $driver
          set changed 1
        }
      }
    }
  }
  return $found
}

foreach domain {core pkt} {
  lassign [occ_parts $domain] cells merge
  set clock_net [[$merge findITerm Y] getNet]

  # Find the centroid of the domain's flops
  set sum_x 0
  set sum_y 0
  set flops 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr flops
  }
  if {$flops == 0} {
    utl::error FLW 942 "no flops on [$clock_net getName]"
  }
  set x [expr {$sum_x / $flops}]
  set y [expr {$sum_y / $flops}]

  # Move the OCC and its gates to the centroid; detailed placement spreads them out
  # A gate left behind would drive a net across the block to its flop.
  set logic [occ_logic $cells]
  foreach inst [concat $cells $logic [list $merge]] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "clock_prepare: u_occ_%s (%d cells, %d of them renamed gates) placed at %.2f %.2f um, centroid of %d flops" \
    $domain [expr {[llength $cells] + [llength $logic] + 1}] [llength $logic] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $flops]

  # Swap the OCC's clock path to SLVT
  # The two gates and the OR gate sit between the clock pin and every flop, so
  # they take the fastest cells. The OR gate drives the root of the tree.
  foreach inst $cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    }
  }
  $merge swapMaster [$db findMaster OR2x6_ASAP7_75t_SL]
}
detailed_placement

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. The pins are joined to the register tree after it is
# built (flow/post_cts.tcl).
set ::sram_clock_pins {}
set tree_of {}
foreach domain {core pkt} {
  dict set tree_of [[[lindex [occ_parts $domain] 1] findITerm Y] getNet] $domain
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {![dict exists $tree_of $net]} {
    utl::error FLW 943 "[$inst getName] is clocked by [$net getName], which is no OCC output"
  }
  lappend ::sram_clock_pins [list $inst [dict get $tree_of $net]]
  $pin disconnect
}
puts "clock_prepare: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

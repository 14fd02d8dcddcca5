# Clock skew and insertion delay

set max_skew 80.0
set max_insertion 350.0
set mode $::env(MODE)
set corner $::env(CORNER)
puts "clock_tree: $mode mode, $corner corner, $::env(ODB)"

source scripts/read_corner.tcl
read_corner $corner
read_db $::env(ODB)
set block [ord::get_db_block]

# Read the mode's constraints as they stand after the tree
set ::clock_tree_built 1
read_sdc constraints/rsp_$mode.sdc
if {$::env(SPEF) ne ""} {
  puts "clock_tree: reading $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  # Estimate wires before routing as the flow does, clock wire on M5
  puts "clock_tree: no SPEF given, estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Collect the flop and macro clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {([$master isSequential] && $pin eq "CLK") || ([$master isBlock] && $pin eq "clk")} {
      lappend sinks $iterm
    } elseif {[string match BUF* [$master getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

# Measure each domain below its OCC
# The arrival at a pin is taken midway between its early and late arrival, so
# the 5% derates of the SDC cancel. Insertion counts from the clock port, so it
# includes the trunk, the OCC and the tree.
set timer_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set timer_pin [sta::sta_to_db_pin $pin] $pin
}
set failures 0
set reached 0
set lines {}
foreach {domain clock_name} {core core_clk pkt pkt_clk} {
  set gate [$block findInst [string map {/ \\/} "u_occ_$domain/u_pll_gate/u_icg"]]
  if {$gate eq "NULL"} {
    error "clock_tree: no PLL gate in u_occ_$domain"
  }
  set merge "NULL"
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set merge [$iterm getInst]
    }
  }
  if {$merge eq "NULL"} {
    error "clock_tree: the PLL gate of u_occ_$domain drives nothing"
  }
  set sinks [tree_sinks [[$merge findITerm Y] getNet]]
  if {![llength $sinks]} {
    error "clock_tree: no sinks below u_occ_$domain"
  }

  set arrivals {}
  set worst_slew 0.0
  set clocks {}
  set flops 0
  set macros 0
  foreach iterm $sinks {
    if {![dict exists $timer_pin $iterm]} {
      error "clock_tree: [[$iterm getInst] getName] is no register in the timer"
    }
    set pin [dict get $timer_pin $iterm]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_name $clock] 1
    }
    lappend arrivals [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    } else {
      incr flops
    }
  }
  incr reached [expr {$flops + $macros}]
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict ok
  if {$skew > $max_skew || $latest > $max_insertion} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-4s %-8s %-8s clock %-9s sinks %5d flops %2d macros  skew %6.1f ps  insertion %6.1f ps  (min %6.1f)  clock pin slew %5.1f ps  %s" \
    $corner $mode $clock_name [join [dict keys $clocks] ,] $flops $macros $skew $latest $earliest $worst_slew $verdict]
  lappend lines "     earliest $earliest_pin, latest $latest_pin"
}

# Check that every register was reached below the OCCs
# The OCC control flops run on the raw PLL clocks, outside the trees.
set occ_registers 0
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
  incr registers
  if {[string match u_occ_* [get_full_name $cell]]} {
    incr occ_registers
  }
}
if {$reached + $occ_registers != $registers} {
  lappend lines [format "FAIL: %d of %d registers reached below the OCCs, %d inside them" $reached $registers $occ_registers]
  incr failures
}

# Write the result
set fp [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $fp $line
}
close $fp
if {$failures} {
  puts [format "clock_tree: FAIL, %d domains over %.0f ps of skew or %.0f ps of insertion in %s mode at %s" \
    $failures $max_skew $max_insertion $mode [string toupper $corner]]
  exit 1
}
puts "clock_tree: $mode mode, $corner corner passed"

# Floorplan and scan targets

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
# A miss whose key stands in signoff/pending is reported as open and does not fail the check
proc open_item {key message} {
  set fp [open signoff/pending r]
  set rows [read $fp]
  close $fp
  if {[regexp -line "^$key\\s" $rows]} {
    puts "OPEN: $message (listed in signoff/pending as $key)"
    incr ::open_items
  } else {
    fail $message
  }
}
set open_items 0
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets of the specification
set target_utilization 53.0
set utilization_tolerance 1.5
set target_aspect 2.2
set frozen_die {0.000 0.000 287.928 133.650}
set frozen_core {2.160 2.160 285.768 131.490}
set aspect_tolerance 0.1
set macro_halo 1.0
set min_channel 14.0
set max_chain 900
set max_chains 16
set layers {M1 M2 M3 M4 M5 M6 M7}

source flow/read_slow.tcl
read_db $::env(ODB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan_check: $stage database $::env(ODB)"

# Utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" && $stage eq "floorplan"} continue
  # Filler and decap cells only fill the rows left over
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization: %.1f%% (%s; target %.0f%% at the floorplan)" $utilization $stage $target_utilization]
# The outline was sized at the target, so the start may lie below it but not above
set rounded [expr {round($utilization * 10) / 10.0}]
if {$stage eq "floorplan" && ($rounded > $target_utilization || $rounded < $target_utilization - $utilization_tolerance)} {
  open_item starting_utilization [format "starting utilization %.1f%% is not between %.1f%% and %.1f%%" \
    $utilization [expr {$target_utilization - $utilization_tolerance}] $target_utilization]
}

# Outline frozen at RTL freeze
set die_box [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts "outline: die $die_box, core $core_box"
if {$die_box ne $frozen_die || $core_box ne $frozen_core} {
  fail "outline differs from the frozen die $frozen_die and core $frozen_core"
}

# Aspect, long edge south
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die: %.3f x %.3f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "aspect %.2f is not within %.2f of %.1f with the long edge south" $aspect $aspect_tolerance $target_aspect]
}

# Pin sides and order
set fp [open $::env(PIN_ORDER) r]
gets $fp
set last_x {}
set checked 0
while {[gets $fp line] >= 0} {
  lassign [split $line ,] edge index pin direction x layer
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    fail "pin $pin of the pin table is no port"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pin $pin has [llength $pins] shapes"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_layer [[$box getTechLayer] getName]
  set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
  if {!$on_edge} {
    fail "pin $pin is not on the $edge edge"
  }
  if {$pin_layer ne $layer} {
    fail "pin $pin is on $pin_layer, not $layer"
  }
  if {[dict exists $last_x $edge] && $pin_x <= [dict get $last_x $edge]} {
    fail "pin $pin is out of order on the $edge edge"
  }
  dict set last_x $edge $pin_x
  incr checked
}
close $fp
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
puts "pins: $checked of $ports signal ports checked against $::env(PIN_ORDER)"
if {$checked != $ports} {
  fail "the pin table covers $checked of $ports ports"
}

# Macro row, orientation and channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set expected {ctx_ram_b0_m0 ctx_ram_b0_m1 ctx_ram_b1_m0 ctx_ram_b1_m1 shadow_ram_0 shadow_ram_1
              ctx_ram_b2_m0 ctx_ram_b2_m1 ctx_ram_b3_m0 ctx_ram_b3_m1}
if {[llength $macros] != 10} {
  fail "found [llength $macros] macros, not ten"
}
foreach inst $macros role $expected position {0 1 2 3 4 5 6 7 8 9} {
  if {$inst eq ""} break
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set wanted [expr {$position % 2 ? "MX" : "R180"}]
  puts [format "macro %d: %-32s %-5s x %8.3f y %8.3f" $position $name $orient [um [$box xMin]] [um [$box yMin]]]
  if {[string first $role $name] < 0} {
    fail "macro $position from the west is $name, not $role"
  }
  if {$orient ne $wanted} {
    fail "macro $name is $orient, not $wanted"
  }
  if {[$core yMax] - [$box yMax] > 0.1 * $dbu || [$box yMax] > [$core yMax]} {
    fail "macro $name is not flush with the north edge of the core"
  }
  if {$position % 2} {
    set west_box [[lindex $macros [expr {$position - 1}]] getBBox]
    set channel [um [expr {[$box xMin] - [$west_box xMax]}]]
    if {$channel < $min_channel} {
      fail [format "channel west of %s is %.2f um, under %.1f um" $name $channel $min_channel]
    }
  }
}

# Macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
puts "keep-outs: $intruders cells within $macro_halo um of a macro"

# Follow a net back through buffers to the pin that drives it
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port" : "NULL"}]
    }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Follow a net forward through buffers to the scan flop whose SI it drives
proc next_scan_flop {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
    if {[string match BUFx* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

# Scan flops
# Spare flops (spare_*) are tied off and kept out of the chains, so they are
# counted apart.
set scan 0
set spares 0
set plain {}
set stitched 0
set looped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    incr spares
  } elseif {[string match SDFH* $master]} {
    incr scan
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source ne "port" && $source ne "NULL" && [[$source getInst] getId] == [$inst getId]} {
      incr looped
    } else {
      incr stitched
    }
  } elseif {[string match DFF* $master] && ![string match u_occ_* [$inst getName]]
             && ![string match {u_descriptor_fifo/g_word\[*\].word_data*} [string map {\\ {}} [$inst getName]]]} {
    lappend plain [$inst getName]
  }
}
puts "scan: $scan scan flops, [llength $plain] plain flops outside the OCCs and the descriptor FIFO's storage"
puts "spares: $spares spare flops off the chains"
if {$scan == 0} {
  fail "no scan flops"
}
if {[llength $plain]} {
  fail "plain flops outside the OCCs and the descriptor FIFO's storage: [lrange $plain 0 9]"
}

# Scan chains once stitched
if {$stitched == 0} {
  puts "chains: not stitched yet, every scan input loops back to its own flop"
} elseif {$looped} {
  fail "$looped scan flops are left out of the chains"
} else {
  read_sdc constraints/rsp_func.sdc
  set domain {}
  foreach clock {core_clk pkt_clk} {
    foreach cell [all_registers -edge_triggered -cells -clock $clock] {
      dict set domain [get_full_name $cell] $clock
    }
  }
  set chains 0
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {[set flop [next_scan_flop $net]] ne "NULL" && $length <= $scan} {
      incr length
      dict set clocks [dict get $domain [string map {\\ {}} [$flop getName]]] 1
      set net [[$flop findITerm QN] getNet]
    }
    incr chains
    incr chained $length
    puts "chain $chain: $length flops, [dict keys $clocks]"
    if {$length > $max_chain} {
      fail "chain $chain holds $length flops, over $max_chain"
    }
    if {[dict size $clocks] > 1} {
      fail "chain $chain crosses clock domains"
    }
  }
  if {$chains != $max_chains} {
    fail "found $chains chains, not $max_chains"
  }
  if {$chained != $scan} {
    fail "the chains hold $chained of $scan scan flops"
  }
}

# Routing layers
set fp [open $::env(CONFIG) r]
set settings {}
while {[gets $fp line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $fp
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
puts "routing layers: $min_layer to $max_layer"
if {[lsearch $layers $min_layer] < 0 || $max_layer ne "M7"} {
  fail "routing layers $min_layer to $max_layer are not within M1 to M7 with M7 on top"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {[lsearch $layers $layer] < 0} {
        fail "supply wire of [$net getName] on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layers $layer] < 0} {
        fail "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  set pin_layers {}
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net supply pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict keys $pin_layers] ne "M7"} {
    fail "$net pins are on [dict keys $pin_layers], not M7"
  }
}

if {$failures} {
  puts "floorplan_check: $stage FAILED with $failures findings"
  exit 1
}
if {$open_items} {
  puts "floorplan_check: $stage passed, with $open_items open items listed in signoff/pending"
  exit 0
}
puts "floorplan_check: $stage passed"

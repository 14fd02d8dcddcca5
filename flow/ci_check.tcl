# Flow checks for continuous integration

set mode $::env(MODE)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

source flow/read_slow.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$mode ne "layout"} {
  # Refuse any object query of the SDC that matches nothing
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::strict_COMMAND {*}$args]]
      if {![llength $found]} {
        fail "COMMAND $args matches nothing"
      }
      return $found
    }]
  }

  puts "ci_check: reading constraints/rsp_$mode.sdc"
  if {[catch {read_sdc constraints/rsp_$mode.sdc} message]} {
    fail "rsp_$mode.sdc: $message"
  }

  # Check that every endpoint is constrained
  puts "ci_check: looking for unconstrained endpoints"
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    fail "$mode: [lindex $error 0]"
    foreach object [lrange $error 1 20] {
      puts "  $object"
    }
  }
} else {
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

  # Check each macro's placement
  puts "ci_check: checking macro placement"
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set symmetric [expr {$orient eq "R0" ||
      ($orient eq "MX" && [$master getSymmetryX]) || ($orient eq "MY" && [$master getSymmetryY]) ||
      ($orient eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])}]
    if {!$symmetric} {
      fail "macro $name is in $orient, which its LEF symmetry does not allow"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 10} {
    fail "found [llength $macros] macros, not ten"
  }

  # Check that every supply pin is on its net
  puts "ci_check: checking supply connections"
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr open
        if {$open <= 20} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$open > 20} {
    fail "[expr {$open - 20}] more supply pins are not on their nets"
  }
  # The grid itself is checked on the floorplan, where every cell on it sits
  # on a row. Cells of a global placement are not on rows yet.
  if {$::env(CHECK_GRID)} {
    foreach net {VDD VSS} {
      puts "ci_check: checking the $net grid"
      if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
      }
    }
  }
}

if {$failures} {
  puts "ci_check: $mode FAILED with $failures findings"
  exit 1
}
puts "ci_check: $mode passed"

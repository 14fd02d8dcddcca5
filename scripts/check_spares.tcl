# Spare cell check

source flow/spare_plan.tcl
set stage $::env(CHECK_STAGE)
if {$stage ni {placed final}} {
  error "spare_check: CHECK_STAGE must be placed or final, not $stage"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set misses 0
proc note {line} {
  puts "spare_check: $line"
  puts $::report $line
  flush $::report
}
proc miss {line} {
  incr ::misses
  puts "FAIL: $line"
  puts $::report "FAIL: $line"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
# Database names escape the hierarchy separators
proc plain {name} {
  return [string map {\\ {}} $name]
}
note "$stage database $::env(ODB)"

# Spares that a later ECO used, held only to their kind and place
set used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
proc is_used {name} {
  foreach pattern $::used {
    if {[string match $pattern [plain $name]]} {
      return 1
    }
  }
  return 0
}
if {[llength $used]} {
  note "spares used by an ECO, not checked for ties and open outputs: $used"
}

# Sort the spare cells by cluster and role
# Flops carry their domain and tie cells their number in place of an index.
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([a-z]+[0-9]+)_(.+)_([^_]+)$} $name -> cluster kind index]} {
    miss "$name is named spare_ but not spare_<cluster>_<kind>_<index>"
    continue
  }
  set role [expr {$kind in {flop tie} ? $kind : "gate"}]
  dict lappend members $cluster [list $inst $role $index]
}
set cluster_names [lsort -dictionary [dict keys $members]]
note "[llength $cluster_names] clusters, [llength [concat {*}[dict values $members]]] cells named spare_*"

# Count each cluster's cells
note "check 1: clusters and their cells"
set channel_clusters [llength [lsearch -all -regexp $cluster_names {^channel}]]
if {[llength $cluster_names] - $channel_clusters != $spare_cluster_count || $channel_clusters > $spare_channel_clusters_max} {
  miss "[expr {[llength $cluster_names] - $channel_clusters}] clusters and $channel_clusters in channels, the plan gives\
    $spare_cluster_count and at most $spare_channel_clusters_max in channels"
}
set register_units {}
foreach {unit kind pattern count} $spare_anchors {
  if {$kind eq "register"} {
    lappend register_units $unit
  }
}
set domains [dict keys $spare_domains]
foreach cluster $cluster_names {
  set mix $spare_logic_mix
  foreach unit $register_units {
    if {[regexp "^$unit\[0-9\]+\$" $cluster]} {
      set mix [concat $mix $spare_register_mix]
    }
  }
  set expected {}
  foreach {master count} $mix {
    dict incr expected $master $count
  }

  set found {}
  set ties 0
  set flop_domains {}
  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    set master [[$inst getMaster] getName]
    switch $role {
      gate {
        dict incr found $master
      }
      tie {
        if {$master ne $spare_tie_master} {
          miss "[$inst getName] is a $master, not a $spare_tie_master"
        }
        incr ties
      }
      flop {
        if {$master ne $spare_flop_master} {
          miss "[$inst getName] is a $master, not a $spare_flop_master"
        }
        if {$index ni $domains} {
          miss "[$inst getName] names domain $index, which is none of $domains"
        }
        lappend flop_domains $index
      }
    }
  }
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $want} {
      miss "cluster $cluster has $have $master, the plan gives $want"
    }
  }
  if {$ties != $spare_ties} {
    miss "cluster $cluster has $ties tie cells, the plan gives $spare_ties"
  }
  if {[llength $flop_domains] != [llength [lsort -unique $flop_domains]] || [llength $flop_domains] > [llength $domains]} {
    miss "cluster $cluster has flops $flop_domains, at most one per domain"
  }
}

# Check places and cluster boxes
note "check 2: placement"
set core [$block getCoreArea]
set grow [expr {round(1.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [plain [$inst getName]] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
lassign $spare_cluster_size cluster_width cluster_height
set macro_y0 [$core yMax]
foreach keepout $keepouts {
  set macro_y0 [expr {min($macro_y0, [lindex $keepout 2] + $grow)}]
}
lassign $spare_fifo_region fifo_x0 fifo_y0 fifo_x1 fifo_y1
set north_x0 [$core xMax]
set north_x1 [$core xMin]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] >= [$core yMax]} {
      set north_x0 [expr {min($north_x0, [$box xMin])}]
      set north_x1 [expr {max($north_x1, [$box xMax])}]
    }
  }
}
foreach cluster $cluster_names {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set flops {}
  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} {
      miss "$name is $status"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss [format "%s at %.2f %.2f lies outside the core" $name [um [$box xMin]] [um [$box yMin]]]
    }
    foreach keepout $keepouts {
      lassign $keepout macro mx0 my0 mx1 my1
      if {[$box xMin] < $mx1 && [$box xMax] > $mx0 && [$box yMin] < $my1 && [$box yMax] > $my0} {
        miss [format "%s at %.2f %.2f lies within 1 um of macro %s" $name [um [$box xMin]] [um [$box yMin]] $macro]
      }
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {$role eq "flop"} {
      lappend flops $index
    }
  }
  if {$x1 < $x0} continue
  set width [um [expr {$x1 - $x0}]]
  set height [um [expr {$y1 - $y0}]]
  note [format "cluster %-10s %2d cells, flops %-8s box %6.1f %6.1f %6.1f %6.1f (%.1f x %.1f um)" \
    $cluster [llength [dict get $members $cluster]] [expr {[llength $flops] ? [join [lsort $flops] ,] : "none"}] \
    [um $x0] [um $y0] [um $x1] [um $y1] $width $height]
  if {$width > $cluster_width || $height > $cluster_height} {
    miss [format "cluster %s spreads over %.1f x %.1f um, more than %.1f x %.1f um" \
      $cluster $width $height $cluster_width $cluster_height]
  }

  # Check the areas that the plan keeps free
  foreach keepout $keepouts {
    lassign $keepout macro mx0 my0 mx1 my1
    set clearance [expr {round(($spare_macro_clearance - 1.0) * $dbu)}]
    if {$x0 < $mx1 + $clearance && $x1 > $mx0 - $clearance && $y0 < $my1 + $clearance && $y1 > $my0 - $clearance} {
      miss [format "cluster %s lies within %.1f um of macro %s" $cluster $spare_macro_clearance $macro]
    }
  }
  if {$y1 > $macro_y0 && $x0 < $north_x1 && $x1 > $north_x0} {
    miss [format "cluster %s lies in a channel under the north pins (x %.1f to %.1f um)" $cluster [um $north_x0] [um $north_x1]]
  }
  if {[um $y0] < [um [$core yMin]] + $spare_south_clearance} {
    miss [format "cluster %s reaches y %.1f um, within %.1f um of the south edge" $cluster [um $y0] $spare_south_clearance]
  }
  if {[um $x0] < $fifo_x1 && [um $x1] > $fifo_x0 && [um $y0] < $fifo_y1 && [um $y1] > $fifo_y0} {
    miss "cluster $cluster overlaps the descriptor FIFO's region"
  }
}

# Check legality of the whole design
# check_placement ends in an error when any rule fails. The error is caught and
# counted as one miss, and its DPL warnings above it name the rules.
if {[catch {check_placement} message]} {
  miss "check_placement failed with $message"
} else {
  note "check_placement passed"
}

# Check that every input sits on its own cluster's tie net
note "check 3: tied inputs"
set max_tie_loads $spare_tie_loads
set tie_nets 0
foreach cluster $cluster_names {
  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    if {$role eq "tie" || [is_used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$role eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        miss "$pin is on no net"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[$other getInst] getName]
        }
      }
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] || ![string match spare_${cluster}_tie_* [lindex $drivers 0]]} {
        miss "$pin is on net [$net getName] driven by [expr {[llength $drivers] ? [join $drivers] : "nothing"}], not a tie cell of $cluster"
      }
    }
  }

  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    if {$role ne "tie"} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} continue
    incr tie_nets
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      incr loads
      set load [$other getInst]
      set pin [[$other getMTerm] getName]
      if {![string match spare_${cluster}_* [$load getName]] || [string match spare_${cluster}_tie_* [$load getName]] || $pin eq "CLK"} {
        if {[is_used [$load getName]]} continue
        miss "tie net [$net getName] of $cluster reaches [plain [$load getName]]/$pin"
      }
    }
    foreach port [$net getBTerms] {
      miss "tie net [$net getName] of $cluster reaches port [$port getName]"
    }
    if {$loads > $max_tie_loads} {
      miss "tie net [$net getName] has $loads loads, more than $max_tie_loads"
    }
  }
}
note "$tie_nets tie nets checked"

# Check that every output is open
note "check 4: open outputs"
foreach cluster $cluster_names {
  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    if {$role eq "tie" || [is_used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set others {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend others "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"
        }
      }
      foreach port [$net getBTerms] {
        lappend others "port [$port getName]"
      }
      if {![llength $others]} continue
      set shown [join [lrange $others 0 3] ", "]
      if {[llength $others] > 4} {
        append shown " and [expr {[llength $others] - 4}] more"
      }
      miss "[$inst getName]/[[$iterm getMTerm] getName] drives net [$net getName], which reaches $shown"
    }
  }
}

# Walk a clock net up to its source
# Tree buffers, inverters and clock gates are passed, through a clock gate's
# CLK pin and a buffer's one input. The walk stops at the first net driven by
# anything else, which is the OCC's OR gate before and after the tree.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName]]} {
      return $net
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set inputs [list $clock]
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}
proc describe_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return "no cell"
  }
  return "[plain [$driver getName]] ([[$driver getMaster] getName])"
}

# Find each domain's source from its reference register
note "check 5: flop clocks"
set roots {}
foreach {domain pattern} $spare_domains {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
      if {[[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend matches [list [plain [$inst getName]] $inst]
      }
    }
  }
  if {![llength $matches]} {
    miss "no clocked register matches $pattern for domain $domain"
    continue
  }
  lassign [lindex [lsort -dictionary -index 0 $matches] 0] reference inst
  set root [clock_source [[$inst findITerm CLK] getNet]]
  dict set roots $domain $root
  note "domain $domain: $reference clocked from net [$root getName], driven by [describe_driver $root]"
}

# Check dont_touch
# The flops must stay free of it, because the tree builder skips such a sink.
foreach cluster $cluster_names {
  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    if {$role eq "flop" && [$inst isDoNotTouch]} {
      miss "[$inst getName] is dont_touch"
    } elseif {$role ne "flop" && ![$inst isDoNotTouch]} {
      miss "[$inst getName] is not dont_touch"
    }
  }
}

# Follow each spare flop to its domain's source
# After the tree is built a flop on the source net itself was skipped by the
# tree builder and is not balanced, so it counts as a miss.
foreach cluster $cluster_names {
  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    if {$role ne "flop" || ![dict exists $roots $index]} continue
    set name [$inst getName]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      miss "$name has no clock net"
      continue
    }
    set net [$clock getNet]
    set source [clock_source $net]
    note "flop $name: clock net [$net getName], driven by [describe_driver $net], source [$source getName]"
    if {$source ne [dict get $roots $index]} {
      miss "$name is clocked from net [$source getName], not from the $index source [[dict get $roots $index] getName]"
    } elseif {$stage eq "final" && $net eq $source} {
      miss "$name sits on the $index source net, outside the clock tree"
    }
  }
}

# Note the scan chains
note "check 6: scan chains"
note "spare outputs drive nothing (check 4) and every spare SI and SE is tied (check 3), so no spare flop is on a chain"

# Summarize cells and area by master
note "check 7: summary"
set kind_count {}
set masters {}
set flop_count {}
foreach domain $domains {
  dict set flop_count $domain 0
}
foreach cluster $cluster_names {
  foreach member [dict get $members $cluster] {
    lassign $member inst role index
    set master [$inst getMaster]
    dict incr kind_count [$master getName]
    dict set masters [$master getName] $master
    if {$role eq "flop" && $index in $domains} {
      dict incr flop_count $index
    }
  }
}
set total 0
set total_area 0.0
foreach name [lsort [dict keys $kind_count]] {
  set master [dict get $masters $name]
  set count [dict get $kind_count $name]
  set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
  note [format "%-24s %4d cells %7.2f um2" $name $count $area]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
note [format "%-24s %4d cells %7.2f um2" total $total $total_area]
dict for {domain count} $flop_count {
  note "$domain flops: $count"
}

# Write the verdict
if {$misses} {
  set verdict "spare_check: FAIL ($misses misses)"
} else {
  set verdict "spare_check: passed"
}
puts $verdict
puts $report $verdict
close $report
if {$misses} {
  exit 1
}

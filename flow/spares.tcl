# Spare cells

source flow/spare_plan.tcl
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
proc note {line} {
  puts "spares: $line"
  puts $::report $line
  flush $::report
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
# Database names escape the hierarchy separators
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Registers with their places and clock nets
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set box [$inst getBBox]
  lappend registers [list [plain [$inst getName]] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $clock_net]
}
note "[llength $registers] registers"

# Find each domain's root net from its reference registers
set roots {}
foreach {domain pattern} $spare_domains {
  foreach register $registers {
    lassign $register name x y clock_net
    if {[string match $pattern $name]} {
      dict set roots $domain $clock_net
      break
    }
  }
  if {![dict exists $roots $domain]} {
    error "spares: no register matches $pattern for domain $domain"
  }
  set root [dict get $roots $domain]
  note "domain $domain: root net [$root getName], [llength [$root getITerms]] pins"
}

# Give each register the domain whose root net clocks it directly
# A spare flop joins the ungated tree, so the gated FIFO words count for no
# domain.
set register_domain {}
foreach register $registers {
  lassign $register name x y clock_net
  set domain ""
  dict for {candidate root} $roots {
    if {$clock_net eq $root} {
      set domain $candidate
    }
  }
  lappend register_domain $domain
}

# Core area, macro row and the areas kept free
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set macro_y0 [um [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_y0 [expr {min($macro_y0, [um [[$inst getBBox] yMin]])}]
  }
}
lassign $spare_cluster_size cluster_width cluster_height
set site_x0 [expr {$core_x0 + $spare_edge_clearance}]
set site_x1 [expr {$core_x1 - $spare_edge_clearance - $cluster_width / 2}]
set site_y0 [expr {$core_y0 + $spare_south_clearance}]
# A site is the cluster's lower row, and legalization can move its cells a few
# rows, so the sites keep 3 um more than the clearances.
set site_y1 [expr {$macro_y0 - $spare_macro_clearance - 3.0}]
note [format "sites from x %.1f to %.1f um and y %.1f to %.1f um (macro row at y %.1f um)" \
  $site_x0 $site_x1 $site_y0 $site_y1 $macro_y0]

# Move a site into the free area, out of the descriptor FIFO's region
proc free_site {x y} {
  set x [expr {min(max($x, $::site_x0), $::site_x1)}]
  set y [expr {min(max($y, $::site_y0), $::site_y1)}]
  lassign $::spare_fifo_region fx0 fy0 fx1 fy1
  set half [expr {[lindex $::spare_cluster_size 0] / 2}]
  if {$x > $fx0 - $half && $x < $fx1 + $half && $y > $fy0 - 3.0 && $y < $fy1} {
    set moves [list [list [expr {$fx0 - $half}] $y] [list [expr {$fx1 + $half}] $y] [list $x [expr {$fy0 - 3.0}]]]
    set best {}
    set best_distance 1e9
    foreach move $moves {
      lassign $move mx my
      set distance [expr {hypot($mx - $x, $my - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $move
      }
    }
    lassign $best x y
  }
  return [list $x $y]
}

# Standard cells by place
set cell_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend cell_places [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc cells_near {x y radius} {
  set count 0
  foreach place $::cell_places {
    lassign $place cx cy
    if {abs($cx - $x) <= $radius && abs($cy - $y) <= $radius && hypot($cx - $x, $cy - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

# Place the data-flow clusters at the centres of their units' register groups
# Each unit's registers are split into groups by k-means, started from points
# spread along x, so the result repeats exactly.
proc kmeans {points count} {
  set sorted [lsort -real -index 0 $points]
  set total [llength $sorted]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * $total / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e9
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $i
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n > 0} {
        lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

# Keep clusters apart: try sites left and right of the free point in steps of
# the spacing until none lies closer
proc nearest_cluster {x y} {
  set nearest 1e9
  foreach cluster $::clusters {
    lassign $cluster name kind cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  return $nearest
}
proc spaced_site {x y} {
  lassign [free_site $x $y] fx fy
  foreach step {0 -1 1 -2 2 -3 3 -4 4} {
    lassign [free_site [expr {$fx + $step * $::spare_cluster_spacing}] $fy] sx sy
    if {[nearest_cluster $sx $sy] >= $::spare_cluster_spacing} {
      return [list $sx $sy]
    }
  }
  error "spares: no free site near $x $y"
}

set clusters {}
foreach {unit kind patterns count} $spare_anchors {
  set points {}
  foreach register $registers {
    lassign $register name x y
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [list $x $y]
        break
      }
    }
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] registers match $patterns, fewer than $count clusters"
  }
  set index 0
  foreach centre [kmeans $points $count] {
    lassign $centre cx cy
    lassign [spaced_site $cx $cy] x y
    lappend clusters [list $unit$index $kind $x $y]
    note [format "cluster %-10s %-8s from %5d registers of %-24s centre %6.1f %6.1f, site %6.1f %6.1f" \
      $unit$index $kind [llength $points] [lindex $patterns 0] $cx $cy $x $y]
    incr index
  }
}

# Give each channel of the macro row that the north pin row does not cross, and
# that holds logic, a cluster at its cells' centre, clear of the macros
set north_x0 1e9
set north_x1 -1e9
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] >= [$core yMax]} {
      set north_x0 [expr {min($north_x0, [um [$box xMin]])}]
      set north_x1 [expr {max($north_x1, [um [$box xMax]])}]
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set macro_boxes [lsort -real -index 0 $macro_boxes]
set macro_y1 [lindex [lindex $macro_boxes 0] 3]
note [format "north pins from x %.1f to %.1f um" $north_x0 $north_x1]
set channel_index 0
foreach left [lrange $macro_boxes 0 end-1] right [lrange $macro_boxes 1 end] {
  set cx0 [lindex $left 2]
  set cx1 [lindex $right 0]
  if {$cx1 - $cx0 < 2 * $spare_macro_clearance + $cluster_width / 2} continue
  if {$cx0 < $north_x1 && $cx1 > $north_x0} {
    note [format "channel from x %.1f to %.1f um lies under the north pins, no cluster" $cx0 $cx1]
    continue
  }
  set count 0
  set sum_y 0.0
  foreach place $cell_places {
    lassign $place x y
    if {$x > $cx0 && $x < $cx1 && $y > $macro_y0} {
      incr count
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {$count < $spare_fill_cells} {
    note [format "channel from x %.1f to %.1f um holds %d cells, no cluster" $cx0 $cx1 $count]
    continue
  }
  set x [expr {($cx0 + $cx1) / 2}]
  set y [expr {min(max($sum_y / $count, $macro_y0 + $spare_macro_clearance + 1.0), $macro_y1 - $spare_macro_clearance - 3.0)}]
  lappend clusters [list channel$channel_index logic $x $y]
  note [format "cluster %-10s %-8s channel from x %.1f to %.1f um with %d cells, site %6.1f %6.1f" \
    channel$channel_index logic $cx0 $cx1 $count $x $y]
  incr channel_index
}

# Fill the bands, always at the grid point farthest from every cluster
# Grid points with too little logic around them take no cluster. Picking the
# farthest point each time gives the plan's count on any placement.
lassign $spare_fill_pitch pitch_x pitch_y
set candidates {}
for {set gy [expr {$site_y0 + $pitch_y / 2}]} {$gy <= $site_y1 + 1.0} {set gy [expr {$gy + $pitch_y}]} {
  for {set gx [expr {$site_x0 + $pitch_x / 2}]} {$gx <= $site_x1} {set gx [expr {$gx + $pitch_x}]} {
    lassign [free_site $gx $gy] x y
    set logic [cells_near $x $y $spare_fill_radius]
    if {$logic < $spare_fill_cells} {
      note [format "grid point %6.1f %6.1f left empty, %d cells within %.0f um" $gx $gy $logic $spare_fill_radius]
      continue
    }
    lappend candidates [list $x $y]
  }
}
for {set fill_index 0} {$fill_index < $spare_fill_count} {incr fill_index} {
  set best -1
  set best_distance -1.0
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set distance [nearest_cluster $x $y]
    if {$distance > $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0 || $best_distance < $spare_cluster_spacing} {
    error "spares: no grid point left for fill cluster $fill_index"
  }
  lassign [lindex $candidates $best] x y
  set candidates [lreplace $candidates $best $best]
  lappend clusters [list fill$fill_index logic $x $y]
  note [format "cluster %-10s %-8s grid point, site %6.1f %6.1f, nearest cluster %.1f um" fill$fill_index logic $x $y $best_distance]
}

# Measure the standard cells farthest from any cluster, below the macro row and
# in its channels
set distances {south {} channels {}}
foreach place $cell_places {
  lassign $place x y
  dict lappend distances [expr {$y < $macro_y0 ? "south" : "channels"}] [nearest_cluster $x $y]
}
foreach area {south channels} {
  set sorted [lsort -real [dict get $distances $area]]
  set farthest($area) [lindex $sorted end]
  note [format "%d standard cells %s lie within %.1f um of a cluster, 95%% of them within %.1f um" [llength $sorted] \
    [expr {$area eq "south" ? "below the macro row" : "in the macro row's channels"}] \
    $farthest($area) [lindex $sorted [expr {int(0.95 * [llength $sorted])}]]]
}
if {$farthest(south) > $spare_reach} {
  error "spares: a standard cell below the macro row lies $farthest(south) um from the nearest cluster, more than $spare_reach um"
}
set channel_clusters [llength [lsearch -all -regexp -index 0 $clusters {^channel}]]
if {[llength $clusters] - $channel_clusters != $spare_cluster_count || $channel_clusters > $spare_channel_clusters_max} {
  error "spares: the plan gives $spare_cluster_count clusters and at most $spare_channel_clusters_max in channels,\
    the floorplan [expr {[llength $clusters] - $channel_clusters}] and $channel_clusters"
}

# Choose each cluster's flops from the domains of the registers around it
proc flop_domains {x y} {
  set near {}
  foreach register $::registers domain $::register_domain {
    if {$domain eq ""} continue
    lassign $register name rx ry
    if {abs($rx - $x) > $::spare_flop_radius || abs($ry - $y) > $::spare_flop_radius} continue
    if {hypot($rx - $x, $ry - $y) <= $::spare_flop_radius} {
      dict incr near $domain
    }
  }
  set chosen {}
  dict for {domain count} $near {
    if {$count >= $::spare_flop_neighbours} {
      lappend chosen $domain
    }
  }
  return [list [lsort $chosen] $near]
}

# Row grid
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y0 [[lindex [$block getRows] 0] getOrigin]
set row_y0 [lindex $row_y0 1]
proc row_orient {y} {
  set row [expr {($y - $::row_y0) / $::row_height}]
  return [expr {$row % 2 ? "MX" : "R0"}]
}

# Create a cluster's cells in two rows from its site
proc make_cell {cluster master_name kind index} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master spare_${cluster}_${kind}_$index]
  if {$inst eq "NULL"} {
    error "spares: could not create spare_${cluster}_${kind}_$index"
  }
  return $inst
}

set kind_count {}
set untouched {}
set area 0.0
set flop_count {}
set band_count {south 0 north 0}
foreach cluster $clusters {
  lassign $cluster name kind x y
  set cells {}
  set mix $spare_logic_mix
  if {$kind eq "register"} {
    set mix [concat $mix $spare_register_mix]
  }
  foreach {master_name count} $mix {
    regsub {_ASAP7_75t_[LRS]+$} $master_name {} short
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [make_cell $name $master_name $short $i]
    }
  }
  set gates [llength $cells]
  lassign [flop_domains $x $y] domains near
  set flops {}
  foreach domain $domains {
    set flop [make_cell $name $spare_flop_master flop $domain]
    [$flop findITerm CLK] connect [dict get $roots $domain]
    lappend flops $flop
    dict incr flop_count $domain
  }
  set ties {}
  for {set i 0} {$i < $spare_ties} {incr i} {
    set tie [make_cell $name $spare_tie_master tie $i]
    set net [odb::dbNet_create $block spare_${name}_low_$i]
    [$tie findITerm L] connect $net
    lappend ties $tie
  }

  # Tie every input, in turn to each tie cell
  set inputs 0
  foreach inst [concat $cells $flops] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
      set tie [lindex $ties [expr {$inputs % $spare_ties}]]
      $iterm connect [[$tie findITerm L] getNet]
      incr inputs
    }
  }
  if {$inputs > $spare_tie_loads * $spare_ties} {
    error "spares: cluster $name has $inputs inputs for $spare_ties ties"
  }

  # Place the cells in two rows, flops first, from the row nearest the site
  set placed [concat $flops $ties $cells]
  set width 0
  foreach inst $placed {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 2 + [[[lindex $placed 0] getMaster] getWidth]}]
  set start_x [expr {[dbu $x] - $row_width / 2}]
  set start_x [expr {$start_x - $start_x % $site_width}]
  set start_y [expr {$row_y0 + round(([dbu $y] - $row_y0) / double($row_height)) * $row_height}]
  set cursor $start_x
  set row_y $start_y
  foreach inst $placed {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $start_x + $row_width && $row_y == $start_y} {
      set cursor $start_x
      set row_y [expr {$start_y + $row_height}]
    }
    $inst setLocationOrient [row_orient $row_y]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
    set area [expr {$area + [um $cell_width] * [um $row_height]}]
  }
  lappend untouched {*}$cells {*}$ties
  foreach inst [concat $cells $flops $ties] {
    dict incr kind_count [[$inst getMaster] getName]
  }
  set band [expr {$y < ($site_y0 + $site_y1) / 2 ? "south" : "north"}]
  dict incr band_count $band
  note [format "cluster %-10s %-8s %-5s band, %2d gates, flops %-8s ties %d with %2d inputs, site %6.1f %6.1f; registers within %.0f um: %s" \
    $name $kind $band $gates [join $domains ,] $spare_ties $inputs $x $y $spare_flop_radius $near]
}

# Summary of the plan as built
set total 0
dict for {master count} $kind_count {
  note [format "kind %-24s %4d" $master $count]
  incr total $count
}
note [format "%d clusters (%d south, %d north), %d cells, %.1f um2; flops: %s" \
  [llength $clusters] [dict get $band_count south] [dict get $band_count north] $total $area $flop_count]

# Connect the supplies, then keep the repairs off the spare gates and ties
# global_connect skips a dont_touch cell, so it runs first.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
  if {[string match *_tie_* [$inst getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}

# Legalize with the design
detailed_placement
check_placement

# Check that every cluster stayed together
set worst 0.0
foreach cluster $clusters {
  lassign $cluster name kind x y
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst [$block getInsts] {
    if {![string match spare_${name}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  note [format "cluster %-10s box %6.1f %6.1f %6.1f %6.1f (%.1f x %.1f um)" $name $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  if {$x1 - $x0 > $cluster_width || $y1 - $y0 > $cluster_height} {
    error "spares: cluster $name spread over more than $cluster_width x $cluster_height um after legalization"
  }
  lassign $spare_fifo_region fx0 fy0 fx1 fy1
  set clearance $spare_macro_clearance
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 + $clearance && $x1 > $mx0 - $clearance && $y0 < $my1 + $clearance && $y1 > $my0 - $clearance} {
      error "spares: cluster $name lies within $clearance um of a macro"
    }
  }
  if {$y0 < $core_y0 + $spare_south_clearance || ($x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0)
      || ($y1 > $macro_y0 && $x0 < $north_x1 && $x1 > $north_x0)} {
    error "spares: cluster $name lies in an area that the plan keeps free"
  }
}

write_db $::env(ODB_OUT)
note "wrote $::env(ODB_OUT)"
close $report

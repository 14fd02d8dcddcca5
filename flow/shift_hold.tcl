# Shift-mode hold by threshold swaps

# Margin and swap limit
# The post-route repair times the flow's functional constraints. In the shift
# mode the input ports are budgeted from the mean scan_clk arrival, which is
# earlier than the pkt_clk leaves of the ingress alignment registers, so the
# port paths rx_tdata -> u_rx_align/edge_data read their hold 5 to 7 ps lower
# there (+4.7 ps at FF on the release 1.2 trial). The block keeps at least
# 6 ps in every mode, because a flat top reads hold inside it 4 to 6 ps worse.
# The margin adds 1 ps for any difference between this session and sign-off.
# There was none on that trial, where both read +4.42 ps before and +6.41 ps
# after 34 swaps. More than max_swaps swaps would mean a cause other than the
# port budget, and stop the stage.
set margin 7.0
set max_swaps 200

# Read the fast corner and the fixed-up layout
source scripts/read_corner.tcl
read_corner ff
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set report [open $::env(REPORT_DIR)/shift_hold.txt w]
proc note {text} {
  puts "shift-hold: $text"
  puts $::report $text
  flush $::report
}

# Read the mode as sign-off does. The port budgets' reference registers are
# chosen as the constraints are read, so the parasitics come first.
foreach {name value} {SIGNOFF_CORNER FF SIGNOFF_ROLE fast SIGNOFF_MODE shift} {
  set ::env($name) $value
  set ::$name $value
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/rsp_shift.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

proc worst_hold {} {
  expr {[sta::worst_slack_cmd min] * 1e12}
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The first buffer or inverter of the path with a faster twin, or ""
proc swap_candidate {path_end} {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set dbinst [sta::sta_to_db_inst $inst]
    if {$dbinst eq "NULL" || [on_clock_net $dbinst]} continue
    set master [[$dbinst getMaster] getName]
    if {![regexp {^(BUF|INV)[^_]*_ASAP7_75t_(L|SL)$} $master]} continue
    regsub {_(L|SL)$} $master _R twin
    if {[$::db findMaster $twin] eq "NULL"} continue
    return $dbinst
  }
  return ""
}

# Swap a low- or super-low-threshold buffer on each path below the margin
# Its regular-threshold twin shares the footprint, the pins and the routing,
# so no cell moves, none is added and no net is rerouted.
set start [worst_hold]
note [format "shift mode at FF: worst hold %.2f ps before, margin %.1f ps" $start $margin]
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
  note "round $round: [llength $ends] endpoints below the margin"
  set count 0
  foreach path_end $ends {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    set inst [swap_candidate $path_end]
    if {$inst eq "" || [dict exists $swapped [$inst getName]]} {
      note [format "  kept     %-48s %6.2f ps (no further swap on the path)" $endpoint $slack]
      continue
    }
    set master [[$inst getMaster] getName]
    regsub {_(L|SL)$} $master _R twin
    $inst swapMaster [$db findMaster $twin]
    dict set swapped [$inst getName] [list $master $twin]
    incr count
    note [format "  swapped  %-20s %s -> %s for %s at %.2f ps" [$inst getName] $master $twin $endpoint $slack]
  }
  if {$count == 0} break
  if {[dict size $swapped] > $max_swaps} {
    error "shift-hold: more than $max_swaps swaps; the cause is not the port budget alone"
  }
}
set end [worst_hold]
note [format "shift mode at FF: worst hold %.2f ps after %d swaps" $end [dict size $swapped]]
report_checks -path_delay min -group_path_count 3 -format end

# Check that every swapped cell is still placed
foreach name [dict keys $swapped] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    error "shift-hold: $name is not placed"
  }
}
close $report
write_db $::env(ECO_OUT)
puts "shift-hold: wrote $::env(ECO_OUT)"

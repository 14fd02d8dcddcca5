# Post-route ECO

set report_dir $::env(REPORT_DIR)
set report [open $report_dir/eco.txt w]
proc note {line} {
  puts "eco: $line"
  puts $::report $line
  flush $::report
}

# Read both corners
suppress_message STA 1212
source scripts/read_corner.tcl
define_corners ss ff
read_corner ss -corner ss
read_corner ff -corner ff
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Read the flow constraints on the built tree
set ::clock_tree_built 1
read_sdc flow/rsp_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Annotate the extracted layout
# The platform has one set of extraction rules, so both corners read the same
# SPEF. The repairs estimate the wires of the nets that they change from
# placement and the platform's layer values, which needs an estimate to exist:
# without one they time those nets with no wire at all (EST-0027). So every
# net is estimated first, and the SPEF is read again over the estimates.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

# Summarize setup at SS, hold at FF and the electrical checks
# Count the violations from the check report, because
# sta::max_fanout_violation_count crashes on this design.
proc report_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set electrical $::report_dir/eco_${label}.electrical
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $electrical
  report_checks -path_delay max -corner ss -digits 1 > $::report_dir/eco_${label}.paths
  report_checks -path_delay min -corner ff -digits 1 >> $::report_dir/eco_${label}.paths
  set count {slew 0 capacitance 0 fanout 0}
  set pins {}
  set check slew
  set fp [open $electrical]
  foreach line [split [read $fp] \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> check
    if {[string match *VIOLATED* $line]} {
      dict incr count $check
      lappend pins "  $check $line"
    }
  }
  close $fp
  note [format "%-7s setup WNS %7.1f ps TNS %9.1f ps  hold WNS %6.1f ps TNS %8.1f ps  slew %d  capacitance %d  fanout %d" \
    $label $setup $setup_tns $hold $hold_tns {*}[dict values $count]]
  foreach pin $pins {
    note $pin
  }
  set electrical_count [tcl::mathop::+ {*}[dict values $count]]
  return [expr {$setup < 0 || $hold < 0 || $electrical_count > 0}]
}

# Margins of the repairs
# The repairs estimate the wires of new nets from placement, and routing them
# moves slew and hold a little, so the ECO repairs to a margin: slew and
# capacitance to 10% under their limits, and hold to 8 ps.
# Hold repair leaves setup slack of at least 60 ps by its own estimate, since
# an ECO's routed slack can differ from the estimate by tens of ps. In the
# release 1.1 run, with no wire estimate, repair_design split a 110 um SRAM
# address net, the split net then looked wireless and so short of hold, and
# four hold buffers went on the path; routed, its setup slack was -30.6 ps.
set slew_margin 10
set cap_margin 10
set hold_margin 8.0
set hold_setup_margin 60.0

note "ECO of $::env(ECO_IN)"
note "flow constraints, extracted parasitics, setup at SS, hold at FF; repairs to slew and capacitance margins of $slew_margin% and $cap_margin% and a hold margin of $hold_margin ps"
set violated [report_state before]

# Read the clock leaves over the slew target at TT (flow/clock_leaves.tcl)
set clock_leaves {}
set fp [open $::env(CLOCK_LEAVES) r]
foreach line [split [read $fp] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> name master slew]} {
    error "eco: unreadable line in $::env(CLOCK_LEAVES): $line"
  }
  lappend clock_leaves $name
  note "clock leaf $name ($master) reaches $slew ps at TT"
}
close $fp
if {[llength $clock_leaves]} {
  set violated 1
}
if {!$violated && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  note "hold is met but within the $hold_margin ps margin"
  set violated 1
}

# Keep the database as it is when nothing fails
if {!$violated} {
  note "no violations, database copied unchanged"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  close $report
  exit
}

# Take out the fillers so that new and resized cells find room
remove_fillers

# Record the netlist before the repairs
set masters {}
set nets_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set nets_of $name [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
  }]
}

# Repair slew, capacitance and fanout, then any setup and hold left
global_route -start_incremental

# Swap the listed leaf buffers for the strongest clock buffer
foreach name $clock_leaves {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -verbose
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
}

# List what the repairs changed
set added {}
set resized {}
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    note [format "added    %-50s %s" $name $master]
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized $inst
    note [format "resized  %-50s %s -> %s" $name [dict get $masters $name] $master]
  }
}
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
    note [format "removed  %-50s %s" $name [dict get $masters $name]]
  }
}
note "[llength $added] cells added, [llength $resized] resized, [llength $removed] removed"
note "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps and hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps by the repairs' estimate"

# Keep the database as it is when the repairs found nothing to change
if {![llength $added] && ![llength $resized] && ![llength $removed]} {
  note "violations remain and the repairs changed nothing, database copied unchanged"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  close $report
  exit
}

# Legalize with every unchanged cell locked
# Only new and resized cells move, so the routing of the rest stays valid.
set changed [concat $added $resized]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net on a changed or removed cell
set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach name $removed {
  foreach net_name [dict get $nets_of $name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty $net_name 1
    }
  }
}
foreach net_name [dict keys $dirty] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  note "rerouted $net_name"
}
note "[dict size $dirty] nets rerouted"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
# A pin without an access point can stop the router on a net that was not
# changed (DRT-1231). The error that reaches Tcl holds only its code, so the pin
# is read from the stage's log. That net's wire is removed and the route run
# again, up to four times.
proc failed_pin {log} {
  if {$log eq "" || ![file readable $log]} {
    return {}
  }
  after 2000
  set fp [open $log r]
  set lines [split [read $fp] \n]
  close $fp
  set found {}
  foreach line $lines {
    if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
      set found [list $inst_name $pin_name]
    }
  }
  return $found
}
set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : ""}]
proc route_once {route_args log} {
  set block [ord::get_db_block]
  set attempt 0
  set retried {}
  while {[catch {detailed_route {*}$route_args} message]} {
    incr attempt
    set pin [failed_pin $log]
    if {$attempt > 4 || ![string match *DRT-1231* $message] || ![llength $pin] || [dict exists $retried $pin]} {
      error "detailed routing failed: $message"
    }
    dict set retried $pin 1
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      error "no net at $inst_name/$pin_name: $message"
    }
    set net [[$inst findITerm $pin_name] getNet]
    note "router stopped at $inst_name/$pin_name, rerouting [$net getName] too"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Count the router's violations and name the signal nets in them
# Every marker in the report is one "violation type" line followed by its
# "srcs:" line; a report that does not parse so stops the ECO.
proc read_markers {rpt} {
  if {![file exists $rpt]} {
    error "eco: the router wrote no violation report $rpt"
  }
  set fp [open $rpt r]
  set lines [split [read $fp] \n]
  close $fp
  set count 0
  set nets {}
  set expect_srcs 0
  foreach line $lines {
    if {[regexp {^violation type} $line]} {
      incr count
      set expect_srcs 1
    } elseif {$expect_srcs} {
      if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} {
        error "eco: unreadable marker in $rpt: $line"
      }
      foreach src [regexp -all -inline {net:\S+} $srcs] {
        dict set nets [string range $src 4 end] 1
      }
      set expect_srcs 0
    }
  }
  return [list $count [dict keys $nets]]
}

# Route every signal net again from the global routing guides
# An incremental route of the changed nets alone did not converge on this
# layout: in the release 1.1 run it left 322 violations, unchanged from the
# 4th to the 64th iteration, and a trial on the same filled database left 293,
# nearly all shorts of rerouted nets running on the same M6 track as an
# untouched neighbour; a round that removed the wires of every net named in
# them and routed again left the same 293. So the ECO removes the wires of
# every data net, keeps the guides, and routes them all again, as the flow's
# route stage does. The clock nets keep their wires, so the tree's skew and
# insertion stay as the route stage made them. If violations remain, up to two
# rounds remove the wires of every signal net named in them and route again.
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
note "removed the wires of $cleared routed data nets; $kept clock nets keep theirs"
if {$kept == 0} {
  error "eco: no net is marked as a clock net, so the clock tree would be routed again"
}
set drc_report $report_dir/eco_route_drc.rpt
file delete -force $drc_report
route_once $route_args $log
lassign [read_markers $drc_report] markers marker_nets
note "router violations $markers after the full route"
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
  set cleared 0
  foreach net_name $marker_nets {
    # The report escapes names as the database holds them; try it plain too.
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $net_name, named in $drc_report"
    }
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  note "round $round: removed the wires of $cleared nets named in the violations"
  file rename -force $drc_report $report_dir/eco_route_drc_[expr {$round - 1}].rpt
  route_once $route_args $log
  lassign [read_markers $drc_report] markers marker_nets
  note "router violations $markers after round $round"
}
note "router violations $markers"
check_antennas -report_file $report_dir/eco_antennas.txt

# Fill the rows again and connect the supplies
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
check_placement
global_connect
write_db $::env(ECO_OUT)
note "wrote $::env(ECO_OUT)"

# Extract the new layout and time it again
# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $report_dir/eco_after.spef
read_spef -corner ss $report_dir/eco_after.spef
read_spef -corner ff $report_dir/eco_after.spef
if {[report_state after]} {
  note "violations remain after the ECO"
}
close $report

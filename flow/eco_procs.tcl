# Post-route repair procedures

# Write a line to the log and the stage's report
proc note {line} {
  puts "eco: $line"
  puts $::report $line
  flush $::report
}

# Read both corners
proc read_eco_corners {} {
  suppress_message STA 1212
  source scripts/read_corner.tcl
  define_corners ss ff
  read_corner ss -corner ss
  read_corner ff -corner ff
}

# Read the flow constraints on the built tree
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc flow/rsp_flow.sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Annotate the extracted layout
# The platform has one set of extraction rules, so both corners read the same
# SPEF. The repairs estimate the wires of the nets that they change from
# placement and the platform's layer values, which needs an estimate to exist.
# Without one they time those nets with no wire at all (EST-0027), so every
# net is estimated first and the SPEF is read again over the estimates.
proc annotate_extraction {spef} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Summarize setup at SS, hold at FF and the electrical checks
# The violations are counted from the check report, because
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

# Copy the input database to the output and end the session
proc keep_database {message} {
  note $message
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  close $::report
  exit
}

# Record each cell's master and nets before the repairs
proc record_netlist {} {
  set masters {}
  set nets_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set nets_of $name [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      [$iterm getNet] getName
    }]
  }
  return [list $masters $nets_of]
}

# Repair slew, capacitance and fanout, then any setup and hold left
# Hold is repaired to hold_margin at FF while setup keeps setup_margin by the
# repair's own estimate.
proc repair_to_margins {slew_margin cap_margin hold_margin setup_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -verbose
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  }
}

# List the cells that the repairs added, resized and removed
proc list_changes {masters} {
  set block [ord::get_db_block]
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
  return [list $added $resized $removed]
}

# Legalize with every unchanged cell locked
# Only new and resized cells move, so the routing of the rest stays valid.
proc legalize_changed {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Remove the wires of every net on a changed or removed cell
proc remove_changed_wires {changed removed nets_of} {
  set block [ord::get_db_block]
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
}

# Read the pin at which the router stopped from the stage's log
# A pin without an access point can stop the router on a net that was not
# changed (DRT-1231). The error that reaches Tcl holds only its code, so the
# pin is read from the log.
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

# Route, removing the wire of a net whose pin stops the router and routing
# again, up to four times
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
# "srcs:" line. A report that does not parse so stops the stage.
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

# Stop the stage while the router leaves any violation, so that no database
# with shorts or spacing errors goes on to fill, sign-off and hand-off
proc require_clean_route {markers rpt} {
  if {$markers > 0} {
    error "router violations $markers remain, listed in $rpt"
  }
  note "router violations 0"
}

# Fill the rows again, connect the supplies and write the database
proc refill_and_write {odb} {
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
  check_placement
  global_connect
  write_db $odb
  note "wrote $odb"
}

# Extract the new layout and time it again
# Extraction drops the router's patches, so it must follow the write.
proc extract_and_time {spef label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  return [report_state $label]
}

# Timing of one mode at one corner, placed, globally routed or final

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
source scripts/read_corner.tcl
read_corner $corner
read_db $::env(ODB)

# Read the mode, after the tree with propagated clocks
# Placed and globally routed designs take the flow's estimates, the final one
# its extracted parasitics.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/rsp_$mode.sdc
switch $stage {
  place {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  grt {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  final {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
  }
}

# Write the reports
set prefix $::env(REPORT_DIR)/${stage}_timing_${mode}[expr {$corner eq "ss" ? "" : "_$corner"}]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $prefix.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
check_setup -verbose > $prefix.setup

# Summarize per path group
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set lines [list [format "%s mode %-8s %s  WNS %9.1f ps  TNS %12.1f ps  hold WNS %8.1f ps  hold TNS %10.1f ps" \
  $stage $mode [string toupper $corner] $wns $tns $hold $hold_tns]]
foreach group {core_clk pkt_clk scan_clk} {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    lappend lines [format "  %-8s worst %9.1f ps  %s -> %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set fp [open $prefix.summary w]
foreach line $lines {
  puts $line
  puts $fp $line
}
close $fp

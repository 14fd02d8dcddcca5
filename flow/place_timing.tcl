# Placed timing at the slow corner, one mode

set mode $::env(MODE)
source flow/read_slow.tcl
read_db $::env(ODB)
read_sdc constraints/rsp_$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the reports
set prefix $::env(REPORT_DIR)/place_timing_$mode
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $prefix.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
check_setup -verbose > $prefix.setup

# Summarize per path group
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set lines [list [format "mode %-8s SS  WNS %9.1f ps  TNS %12.1f ps  hold WNS %8.1f ps" $mode $wns $tns $hold]]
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

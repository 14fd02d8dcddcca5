# Router violation check of the route stage
source [file join [file dirname [info script]] eco_procs.tcl]

set report [open $::env(REPORT) w]
lassign [read_markers $::env(DRC_REPORT)] markers marker_nets
require_clean_route $markers $::env(DRC_REPORT)
close $report

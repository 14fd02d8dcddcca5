# Post-route fix-up

source flow/eco_procs.tcl
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/eco_fixup.txt w]

# Read both corners and the ECO's layout
read_eco_corners
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Take out the fillers before any estimate
# The ECO connected their supply pins, and removing them after the estimate
# leaves the estimator with changed supply nets that repair_design refuses
# (EST-0104).
remove_fillers
read_flow_constraints
annotate_extraction $::env(SPEF)

# Margins
# The ECO routes every data net again, which moves slew and hold once more.
# This pass changes few nets and routes them alone, so its slew and
# capacitance margins are smaller than the ECO's. Hold is repaired to 8 ps,
# the block's 6 ps for a flat top and 2 ps for this pass's own route: in the
# first release 1.3 run the ECO's full route left an SRAM write-data pin at
# -9.0 ps after its repair to 10 ps, and a repair to 4 ps here would have left
# func and capture below 6 ps. Hold repair keeps 60 ps of estimated setup
# slack, as in the ECO. The pass runs only on a violation of setup, hold or an
# electrical limit. A layout whose hold is met but under the margin is copied
# unchanged: repairing it added 7 hold buffers in the release 1.3 run, and the
# incremental route of their nets did not converge.
set slew_margin 5
set cap_margin 5
set hold_margin 8.0
set hold_setup_margin 60.0

note "fix-up of $::env(ECO_IN)"
note "flow constraints, extracted parasitics, setup at SS, hold at FF; repairs to slew and capacitance margins of $slew_margin% and $cap_margin% and a hold margin of $hold_margin ps"
if {![report_state fixup_before]} {
  keep_database "no violations, database copied unchanged"
}

# Repair with buffers
# In the release 1.1 run the ECO's route left a 113-pin net at 342 ps of slew
# at FF, over the 320 ps limit. An SLVT driver took it only to 339 ps, since
# the wire sets it, so the repairs here may add cells.
lassign [record_netlist] masters nets_of
global_route -start_incremental
repair_to_margins $slew_margin $cap_margin $hold_margin $hold_setup_margin

# List what the repairs changed
lassign [list_changes $masters] added resized removed
if {![llength $added] && ![llength $resized] && ![llength $removed]} {
  error "eco_fixup: violations remain and the repairs changed nothing"
}

# Legalize the changed cells and remove the wires of their nets
set changed [concat $added $resized]
legalize_changed $changed
remove_changed_wires $changed $removed $nets_of

# Route the changed nets alone
global_route -end_incremental
set drc_report $report_dir/eco_fixup_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : ""}]
file delete -force $drc_report
route_once $route_args $log
lassign [read_markers $drc_report] markers marker_nets
require_clean_route $markers $drc_report
check_antennas -report_file $report_dir/eco_fixup_antennas.txt

# Fill, write, extract and time the result
refill_and_write $::env(ECO_OUT)
if {[extract_and_time $report_dir/eco_fixup_after.spef fixup_after]} {
  note "violations remain after the fix-up"
}
close $report

# Post-route fix-up: a second, smaller ECO on the ECO's extracted layout
#
# The ECO routes every data net again (flow/eco.tcl), and that moves slew and
# hold once more: in the release 1.1 run the ECO's route left one 113-pin net
# at 342 ps of slew at FF, over the 320 ps limit, and one SRAM write-data pin
# 3.1 ps short of hold. Swapping the net's driver to SLVT took its slew only
# from 341.8 to 339.0 ps, since the wire sets it, so this pass repairs with
# buffers and routes the changed nets alone, without removing other wires.

set report_dir $::env(REPORT_DIR)
set report [open $report_dir/eco_fixup.txt w]

# Take the ECO's procedures from flow/eco.tcl, so that both passes time, count
# and route alike
proc take_eco_proc {source name} {
  set start [string first "\nproc $name " $source]
  if {$start < 0} {
    error "eco_fixup: flow/eco.tcl has no procedure $name"
  }
  set text ""
  foreach line [split [string range $source [expr {$start + 1}] end] \n] {
    append text $line \n
    if {[info complete $text]} {
      break
    }
  }
  uplevel #0 $text
}
set fp [open flow/eco.tcl r]
set eco_source [read $fp]
close $fp
foreach name {note report_state failed_pin route_once read_markers} {
  take_eco_proc $eco_source $name
}

# Read both corners, the ECO's database and its extraction
suppress_message STA 1212
source scripts/read_corner.tcl
define_corners ss ff
read_corner ss -corner ss
read_corner ff -corner ff
read_db $::env(ECO_IN)
set block [ord::get_db_block]
# Take out the fillers before any estimate: the ECO connected their supply
# pins, and removing them later leaves the estimator with changed supply nets
# that repair_design refuses (EST-0104)
remove_fillers
set ::clock_tree_built 1
read_sdc flow/rsp_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Estimate every net, then read the SPEF over the estimates, so that the nets
# that the repairs change are timed with estimated wires (flow/eco.tcl)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

# Margins
# Smaller than the ECO's, because this pass changes few nets and routes them
# at once: slew and capacitance 5% under their limits, hold 4 ps; hold repair
# keeps 60 ps of estimated setup slack, as in the ECO.
set slew_margin 5
set cap_margin 5
set hold_margin 4.0
set hold_setup_margin 60.0

note "fix-up of $::env(ECO_IN)"
note "flow constraints, extracted parasitics, setup at SS, hold at FF; repairs to slew and capacitance margins of $slew_margin% and $cap_margin% and a hold margin of $hold_margin ps"
set violated [report_state fixup_before]
if {!$violated} {
  note "no violations, database copied unchanged"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  close $report
  exit
}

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

# Repair slew, capacitance and fanout, then setup and hold
global_route -start_incremental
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
if {![llength $added] && ![llength $resized] && ![llength $removed]} {
  error "eco_fixup: violations remain and the repairs changed nothing"
}

# Legalize with every unchanged cell locked, so only new and resized cells move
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

# Route the changed nets alone
# The router's violations are counted and left to sign-off's DRC: on the
# ECO's trial, rounds that removed the wires of the nets named in them and
# routed again brought back the same count (flow/eco.tcl).
global_route -end_incremental
set drc_report $report_dir/eco_fixup_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : ""}]
file delete -force $drc_report
route_once $route_args $log
lassign [read_markers $drc_report] markers marker_nets
note "router violations $markers"
check_antennas -report_file $report_dir/eco_fixup_antennas.txt

# Fill the rows again and connect the supplies
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
check_placement
global_connect
write_db $::env(ECO_OUT)
note "wrote $::env(ECO_OUT)"

# Extract the new layout and time it again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $report_dir/eco_fixup_after.spef
read_spef -corner ss $report_dir/eco_fixup_after.spef
read_spef -corner ff $report_dir/eco_fixup_after.spef
if {[report_state fixup_after]} {
  note "violations remain after the fix-up"
}
close $report

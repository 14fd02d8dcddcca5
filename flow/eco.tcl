# Post-route ECO

source flow/eco_procs.tcl
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/eco.txt w]

# Read both corners, the filled layout and the flow constraints
read_eco_corners
read_db $::env(ECO_IN)
set block [ord::get_db_block]
read_flow_constraints

# Read the clock leaves over the slew target at TT (flow/clock_leaves.tcl)
set clock_leaves {}
set sram_taps {}
set fp [open $::env(CLOCK_LEAVES) r]
foreach line [split [read $fp] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^sram_tap (\S+) (-?[0-9.]+)$} $line -> net lateness]} {
    lappend sram_taps [list $net $lateness]
  } elseif {[regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> name master slew]} {
    lappend clock_leaves [list $name $master $slew]
  } else {
    error "eco: unreadable line in $::env(CLOCK_LEAVES): $line"
  }
}
close $fp

# Take out the fillers and record the netlist
# Both come before any estimate, because the estimator refuses a change of the
# supply nets or of a cell's master made behind its back (EST-0104).
remove_fillers
lassign [record_netlist] masters nets_of

# Swap the listed leaf buffers for the strongest clock buffer
# The swap is made before the estimate for the same reason: made after it, it
# stopped repair_design with EST-0104 in the first release 1.3 run. The
# swapped leaves count as resized, so their nets are routed again.
foreach leaf $clock_leaves {
  [$block findInst [lindex $leaf 0]] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
}

# Annotate the extraction
annotate_extraction $::env(SPEF)

# Margins of the repairs
# The repairs estimate the wires of new nets from placement, and routing them
# moves slew and hold a little, so slew and capacitance are repaired to 10%
# under their limits.
# Hold is repaired to 10 ps at FF. A flat top reads hold inside a block 4 to
# 6 ps worse than the block alone, and the block must keep 6 ps in every mode.
# On the release 1.1 layout, 10 ps gave +9.4 ps in func and +4.7 ps in shift
# at FF, and 13 ps added 539 buffers and 1,156 rerouted nets for +11.6 and
# +4.4 ps, because these constraints leave the shift mode's port budgets out.
# The shift-hold stage raises those paths (flow/shift_hold.tcl).
# Hold repair leaves setup slack of at least 60 ps by its own estimate, since
# an ECO's routed slack can differ from the estimate by tens of ps. In the
# release 1.1 run, with no wire estimate, repair_design split a 110 um SRAM
# address net, the split net then looked wireless and so short of hold, and
# four hold buffers went on the path. Routed, its setup slack was -30.6 ps.
set slew_margin 10
set cap_margin 10
set hold_margin 10.0
set hold_setup_margin 60.0

note "ECO of $::env(ECO_IN)"
note "flow constraints, extracted parasitics, setup at SS, hold at FF; repairs to slew and capacitance margins of $slew_margin% and $cap_margin% and a hold margin of $hold_margin ps"
foreach leaf $clock_leaves {
  lassign $leaf name master slew
  note "clock leaf $name ($master) reaches $slew ps at TT, swapped for BUFx16f_ASAP7_75t_SL before the timing below"
}
set violated [report_state before]
if {[llength $clock_leaves] || [llength $sram_taps]} {
  set violated 1
}
if {!$violated && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  note "hold is met but within the $hold_margin ps margin"
  set violated 1
}

# Keep the database as it is when nothing fails
if {!$violated} {
  keep_database "no violations, database copied unchanged"
}

# Start incremental global routing
global_route -start_incremental

# Give the SRAM buffers of each late tap net a branch buffer of their own
# On the release 1.3 layouts the bank 2 and 3 SRAM buffers shared the tap net
# of a leaf buffer at x 159 um with five leaves, and its routed wire ran 110 um
# east on M4. The far end's slew of 175 ps at SS made those SRAMs the latest
# sinks of core_clk, 10 to 15 ps after its latest flop. The branch buffer takes
# the input of the tap net's driver, one level up the tree, and stands among
# the SRAM buffers, so the long wire leaves the leaves' net. The tap net and
# the branch buffer's nets are routed again below. The change follows the
# start of incremental global routing, because a net made before it gets no
# routing guide.
set retapped_nets {}
set branch 0
foreach tap $sram_taps {
  lassign $tap net_name lateness
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no SRAM tap net $net_name"
  }
  set driver "NULL"
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match *_clock_buffer [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {$driver eq "NULL" || ![llength $buffers]} {
    error "eco: tap net $net_name has no driver or no SRAM clock buffer"
  }
  set x 0
  set y 0
  foreach buffer $buffers {
    set x [expr {$x + [[$buffer getBBox] xMin]}]
    set y [expr {$y + [[$buffer getBBox] yMin]}]
  }
  set x [expr {$x / [llength $buffers]}]
  set y [expr {$y / [llength $buffers]}]
  set name sram_clock_branch_$branch
  incr branch
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_clock]
  $branch_net setSigType CLOCK
  [$inst findITerm A] connect [[$driver findITerm A] getNet]
  [$inst findITerm Y] connect $branch_net
  foreach buffer $buffers {
    set pin [$buffer findITerm A]
    $pin disconnect
    $pin connect $branch_net
  }
  lappend retapped_nets $net_name
  note [format "SRAM tap %s: its latest SRAM is %+.1f ps from the mean of its flops at TT; %s moved to %s at (%.1f, %.1f) um, fed from the input of %s" \
    $net_name $lateness [join [lmap buffer $buffers {$buffer getName}] ", "] $name \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] [$driver getName]]
}

# Estimate and annotate again after a new branch
# The estimator stops the repairs on a cell and nets made after its estimate
# (EST-0104), so every net is estimated again and the extraction read over it.
if {[llength $retapped_nets]} {
  annotate_extraction $::env(SPEF)
}

# Repair to the margins
repair_to_margins $slew_margin $cap_margin $hold_margin $hold_setup_margin

# List what the repairs changed
lassign [list_changes $masters] added resized removed
if {![llength $added] && ![llength $resized] && ![llength $removed]} {
  keep_database "violations remain and the repairs changed nothing, database copied unchanged"
}

# Legalize the changed cells and remove the wires of their nets
set changed [concat $added $resized]
legalize_changed $changed
remove_changed_wires $changed $removed $nets_of
foreach net_name $retapped_nets {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  note "rerouted SRAM tap net $net_name"
}
global_route -end_incremental

# Route every signal net again from the global routing guides
# An incremental route of the changed nets alone did not converge on this
# layout. In the release 1.1 run it left 322 violations, unchanged from the
# 4th to the 64th iteration, and a trial on the same filled database left 293,
# nearly all shorts of rerouted nets running on the same M6 track as an
# untouched neighbour. A round that removed the wires of every net named in
# them and routed again left the same 293. So the ECO removes the wires of
# every data net, keeps the guides, and routes them all again, as the flow's
# route stage does. The clock nets keep their wires, so the tree's skew and
# insertion stay as the route stage made them. If violations remain, up to two
# rounds remove the wires of every signal net named in them and route again.
set drc_report $report_dir/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : ""}]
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
file delete -force $drc_report
route_once $route_args $log
lassign [read_markers $drc_report] markers marker_nets
note "router violations $markers after the full route"
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
  set cleared 0
  foreach net_name $marker_nets {
    # Try the name plain too, because the report escapes it as the database does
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
require_clean_route $markers $drc_report
check_antennas -report_file $report_dir/eco_antennas.txt

# Fill, write, extract and time the result
refill_and_write $::env(ECO_OUT)
if {[extract_and_time $report_dir/eco_after.spef after]} {
  note "violations remain after the ECO"
}
close $report

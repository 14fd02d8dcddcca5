# COUNTER_CLEAR as a functional ECO on the release 1.1 layout
#
# The clear adds gates and no flop (specification, Counter clear). The address
# decode and the state, acknowledge and select changes take gates on the D
# inputs of a few rsp_regs flops. The counters take the clear on their
# synchronous reset term: each counter bit's D gate has one input on the
# domain's inverted reset tree, and those inputs are moved to a new branch
# that carries reset_n & ~clear. Counter bits whose reset enters deeper in
# their logic get the clear on their D input instead.

set report_dir $::env(REPORT_DIR)
set report [open $report_dir/counter_clear.txt w]

# Take the ECO's procedures from flow/eco.tcl, so that both time, count and
# route alike
set fp [open flow/eco.tcl r]
set eco_source [read $fp]
close $fp
foreach name {note report_state failed_pin route_once read_markers} {
  set start [string first "\nproc $name " $eco_source]
  if {$start < 0} {
    error "counter_clear: flow/eco.tcl has no procedure $name"
  }
  set text ""
  foreach line [split [string range $eco_source [expr {$start + 1}] end] \n] {
    append text $line \n
    if {[info complete $text]} {
      break
    }
  }
  uplevel #0 $text
}

# Read both corners, the release layout and its extraction
suppress_message STA 1212
source scripts/read_corner.tcl
define_corners ss ff
read_corner ss -corner ss
read_corner ff -corner ff
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
# Take out the fillers before any estimate (flow/eco_fixup.tcl), so the new
# cells find room
remove_fillers
set ::clock_tree_built 1
read_sdc flow/rsp_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

note "counter clear ECO of $::env(ECO_IN)"
report_state start
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# Index the instances by register name, without the database's escapes and
# Yosys's cell suffix
set register_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$_" $name]
  if {$cut > 0} {
    dict lappend register_of [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc flop {name} {
  if {![dict exists $::register_of $name] || [llength [dict get $::register_of $name]] != 1} {
    error "counter_clear: no single flop $name"
  }
  return [lindex [dict get $::register_of $name] 0]
}

proc flops_matching {pattern} {
  set found {}
  dict for {name insts} $::register_of {
    if {[string match $pattern $name]} {
      lappend found {*}$insts
    }
  }
  if {![llength $found]} {
    error "counter_clear: no flop matches $pattern"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "counter_clear: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [string match {BUF*} [master_name $inst]]
}

# The net behind a port's input buffer
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "counter_clear: no port $port"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# Every net that the ECO touches is listed, so that its wire is removed and
# routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Add a cell with its inputs and a new output net, next to what it connects
set added {}
proc add_gate {name master inputs {output_net ""}} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "counter_clear: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master eco_clear_$name]
  lappend ::added $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $::block eco_clear_${name}_y]
  }
  [$inst findITerm Y] connect $output_net
  touch $output_net
  return $output_net
}

# Put a gate between a flop's D pin and its old logic, which goes to old_pin
proc gate_d {flop_inst name master inputs old_pin} {
  set d [$flop_inst findITerm D]
  set old [$d getNet]
  set new [odb::dbNet_create $::block eco_clear_${name}_d]
  move_pin $d $new
  add_gate $name $master [concat $inputs [list $old_pin $old]] $new
}

# Cell masters
# RVT for the new logic; the flops and the tree around them are LVT
set and2 AND2x2_ASAP7_75t_R
set and4 AND4x1_ASAP7_75t_R
set and5 AND5x1_ASAP7_75t_R
set nand2 NAND2x1_ASAP7_75t_R
set nor2 NOR2x1_ASAP7_75t_R
set nor3 NOR3x1_ASAP7_75t_R
set or2 OR2x2_ASAP7_75t_R
set or5 OR5x1_ASAP7_75t_R
set ao21 AO21x1_ASAP7_75t_R
set inv INVx1_ASAP7_75t_R

# Evaluate a net's logic from a set of source nets, for AND, NAND, OR, NOR,
# INV and BUF cells only, to check that an existing net is the decode that
# the ECO reuses
proc evaluate {net values {depth 6}} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0} {
    error "counter_clear: $name is outside the cone being evaluated"
  }
  set master [master_name $driver]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [evaluate [$iterm getNet] $values [expr {$depth - 1}]]
    }
  }
  switch -glob $master {
    AND*  { return [expr {[tcl::mathop::+ {*}$inputs] == [llength $inputs]}] }
    NAND* { return [expr {[tcl::mathop::+ {*}$inputs] != [llength $inputs]}] }
    OR*   { return [expr {[tcl::mathop::+ {*}$inputs] > 0}] }
    NOR*  { return [expr {[tcl::mathop::+ {*}$inputs] == 0}] }
    INV*  { return [expr {![lindex $inputs 0]}] }
    BUF*  { return [lindex $inputs 0] }
    default { error "counter_clear: $master in the cone of [$net getName] is not evaluated" }
  }
}

# Find an existing net among the loads of the sources, up to four cells deep,
# whose logic equals the expected function of the sources (a lambda over the
# list of source values). Trials: all 0, all 1, each source alone 1 and alone
# 0, and random ones, so a net that misses a source does not pass.
proc find_decode {sources expected} {
  set names [lmap net $sources {$net getName}]
  set count [llength $names]
  set trials [list [lrepeat $count 0] [lrepeat $count 1]]
  for {set i 0} {$i < $count} {incr i} {
    lappend trials [lreplace [lrepeat $count 0] $i $i 1] [lreplace [lrepeat $count 1] $i $i 0]
  }
  for {set i 0} {$i < 32} {incr i} {
    lappend trials [lmap name $names {expr {int(rand() * 2)}}]
  }
  set frontier $sources
  set seen {}
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $seen [[$out getNet] getName]]} continue
        dict set seen [[$out getNet] getName] 1
        lappend next [$out getNet]
      }
    }
    foreach candidate $next {
      set match 1
      foreach trial $trials {
        set values {}
        foreach name $names value $trial {
          dict set values $name $value
        }
        if {[catch {evaluate $candidate $values} value] || $value != [apply $expected $trial]} {
          set match 0
          break
        }
      }
      if {$match} {
        return $candidate
      }
    }
    set frontier $next
  }
  return NULL
}

# Flops of rsp_regs
foreach bit {0 1 2} {
  set state($bit) [pin_net [flop "u_regs/state\[$bit\]"] QN]
  set select_flop($bit) [flop "u_regs/counter_select\[$bit\]"]
}
foreach bit {0 1 2 3 4} {
  set number($bit) [pin_net [flop "u_regs/register_number\[$bit\]"] QN]
}
set access_write_n [pin_net [flop u_regs/access_write] QN]
for {set bit 2} {$bit <= 31} {incr bit} {
  set address($bit) [port_net "reg_addr\[$bit\]"]
}
set write_data_0 [port_net "reg_wdata\[0\]"]

# Address decode in IDLE: 0x2F0 is register number 20 (10100)
# The decoder's zero test of address bits 31:10 and its IDLE decode are reused.
set high_sources {}
for {set bit 10} {$bit <= 31} {incr bit} {
  lappend high_sources $address($bit)
}
set high_zero [find_decode $high_sources {{values} {expr {[tcl::mathop::+ {*}$values] == 0}}}]
if {$high_zero eq "NULL"} {
  error "counter_clear: the decoder's zero test of reg_addr\[31:10\] was not found"
}
note "reused [$high_zero getName] as reg_addr\[31:10\] == 0"
set idle [find_decode [list $state(0) $state(1) $state(2)] {{values} {expr {[tcl::mathop::+ {*}$values] == 3}}}]
if {$idle eq "NULL"} {
  error "counter_clear: the IDLE decode of the register state was not found"
}
note "reused [$idle getName] as state == IDLE"

set low_ones [add_gate address_ones $and5 [list A $address(9) B $address(7) C $address(6) D $address(5) E $address(4)]]
set low_zeros [add_gate address_zeros $nor3 [list A $address(8) B $address(3) C $address(2)]]
set address_hit [add_gate address_hit $and4 [list A $low_ones B $low_zeros C $high_zero D $idle]]
foreach bit {4 2} {
  gate_d [flop "u_regs/register_number\[$bit\]"] number_$bit $or2 [list A $address_hit] B
}

# Clear write in ACCESS (state 001) with register number 20 and bit 0 set
set access_written [add_gate access_written $nor2 [list A $state(0) B $access_write_n]]
set number_ones [add_gate number_ones $nor2 [list A $number(4) B $number(2)]]
set clear_zeros [add_gate clear_zeros $and5 [list A $state(1) B $state(2) C $number(3) D $number(1) E $number(0)]]
set clear [add_gate clear $and4 [list A $access_written B $number_ones C $clear_zeros D $write_data_0]]
set clear_n [add_gate clear_n $inv [list A $clear]]

# ACCESS goes to COUNTER (011) in place of ACKNOWLEDGE (100), with no acknowledge
# The old D logic gives 0 in reset, so only the set terms need the reset.
set core_counter_flops [flops_matching {u_regs/core_counter*}]
gate_d [flop "u_regs/state\[2\]"] state_2 $and2 [list B $clear_n] A
gate_d [flop u_regs/reg_ack] ack $and2 [list B $clear_n] A

# Load code 7 into the select
foreach bit {0 1 2} {
  gate_d $select_flop($bit) select_$bit $or2 [list A $clear] B
}

# Trace a net up through buffers to the net that a logic cell drives
proc tree_root {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set net [pin_net $driver A]
    set driver [driver_of $net]
  }
  return $net
}

# Find each counter bit's reset input: the D gate's input whose buffer tree
# is shared by the most counter bits
proc reset_inputs {flops} {
  set count {}
  foreach flop_inst $flops {
    set gate [driver_of [pin_net $flop_inst D]]
    set roots {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set roots [[tree_root [$iterm getNet]] getName] 1
      }
    }
    foreach root [dict keys $roots] {
      dict incr count $root
    }
  }
  set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set on_tree {}
  set deeper {}
  foreach flop_inst $flops {
    set gate [driver_of [pin_net $flop_inst D]]
    set found ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[tree_root [$iterm getNet]] getName] eq $root} {
        set found $iterm
      }
    }
    if {$found eq ""} {
      lappend deeper $flop_inst
    } else {
      lappend on_tree $found
    }
  }
  return [list [$::block findNet $root] $on_tree $deeper]
}

# Move the counters' reset inputs to a branch that carries reset_n & ~clear
# A buffer net that feeds counter bits alone moves whole, by its buffer's
# input. Counter bits on a net shared with other registers move to a new
# buffer of the same size placed among them, or straight to the branch when
# there are few.
proc split_reset_tree {label root pins clear_n} {
  set pin_set {}
  foreach iterm $pins {
    dict set pin_set [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  # counter pins and other loads of every net in the tree, from the root down
  set nets [list $root]
  set parent [dict create [$root getName] ""]
  set direct {}
  set others {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set name [$net getName]
    dict set direct $name {}
    dict set others $name 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $pin_set [$inst getName]/[[$iterm getMTerm] getName]]} {
        dict lappend direct $name $iterm
      } elseif {[is_buffer $inst]} {
        set child [pin_net $inst Y]
        lappend nets $child
        dict set parent [$child getName] $name
      } else {
        dict incr others $name
      }
    }
  }
  # a net is pure when everything below it is a counter pin
  set pure {}
  set counters {}
  foreach net [lreverse $nets] {
    set name [$net getName]
    set below [llength [dict get $direct $name]]
    set clean [expr {[dict get $others $name] == 0}]
    foreach child $nets {
      if {[dict get $parent [$child getName]] eq $name} {
        incr below [dict get $counters [$child getName]]
        set clean [expr {$clean && [dict get $pure [$child getName]]}]
      }
    }
    dict set counters $name $below
    dict set pure $name $clean
  }
  # the branch starts at the lowest net above every counter pin
  set top $root
  while {![llength [dict get $direct [$top getName]]]} {
    set inner ""
    foreach child $nets {
      if {[dict get $parent [$child getName]] eq [$top getName] && [dict get $counters [$child getName]] == [llength $pins]} {
        set inner $child
      }
    }
    if {$inner eq ""} break
    set top $inner
  }
  if {[dict get $pure [$top getName]]} {
    error "counter_clear: the $label reset net [$top getName] feeds counters alone; expected a shared net"
  }
  set branch [add_gate ${label}_reset $::and2 [list A $top B $clear_n]]
  note "$label counters: [llength $pins] reset inputs on the tree of [$root getName], branch from [$top getName]"
  foreach net $nets {
    set name [$net getName]
    set up [dict get $parent $name]
    if {[dict get $pure $name] && [dict get $counters $name] > 0 && $up ne "" && ![dict get $pure $up]} {
      move_pin [[driver_of $net] findITerm A] $branch
      note "  moved buffer [[driver_of $net] getName] ($name, [dict get $counters $name] counter pins) to the branch"
    } elseif {![dict get $pure $name] && [llength [dict get $direct $name]]} {
      set moving [dict get $direct $name]
      if {[llength $moving] <= 4} {
        foreach iterm $moving {
          move_pin $iterm $branch
        }
        note "  moved [llength $moving] counter pins of $name to the branch"
      } else {
        set size [master_name [driver_of $net]]
        if {![string match {BUF*} $size]} {
          set size BUFx4f_ASAP7_75t_L
        }
        set buffer_net [add_gate ${label}_branch_[incr ::branch_count] $size [list A $branch]]
        foreach iterm $moving {
          move_pin $iterm $buffer_net
        }
        set buffer [driver_of $buffer_net]
        note "  moved [llength $moving] counter pins of $name to new buffer [$buffer getName] ($size)"
      }
    }
  }
}
set branch_count 0

lassign [reset_inputs $core_counter_flops] core_root core_pins core_deeper
split_reset_tree core $core_root $core_pins $clear_n
# The set terms of the state take the reset from the tree's root
gate_d [flop "u_regs/state\[1\]"] state_1 $ao21 [list A1 $clear A2 $core_root] B
gate_d [flop "u_regs/state\[0\]"] state_0 $ao21 [list A1 $clear A2 $core_root] B
foreach flop_inst $core_deeper {
  note "core counter bit [$flop_inst getName]: reset enters deeper, clear gated on D"
  gate_d $flop_inst core_d_[incr branch_count] $and2 [list B $clear_n] A
}

# Packet side: clear in the cycle when the synchronized request of code 7 is
# first seen with the acknowledge low and the handshake out of reset
# keep is the inverse of that clear: any select bit 0, the request low, or
# the acknowledge or the crossing reset high.
set request_synced_n [pin_net [flop "u_pkt_counters/u_request_sync/stage\[1\]"] QN]
set acknowledge_n [pin_net [flop u_pkt_counters/counter_acknowledge] QN]
set crossing_reset_n [pin_net [flop u_reset_control/pkt_crossing_reset] QN]
set held [add_gate acknowledge_or_reset $nand2 [list A $acknowledge_n B $crossing_reset_n]]
set keep [add_gate pkt_keep $or5 [list A [pin_net $select_flop(0) QN] B [pin_net $select_flop(1) QN] \
  C [pin_net $select_flop(2) QN] D $request_synced_n E $held]]
set pkt_counter_flops [flops_matching {u_pkt_counters/r[x]_*}]
lappend pkt_counter_flops {*}[flops_matching {u_pkt_counters/t[x]_*}]
lassign [reset_inputs $pkt_counter_flops] pkt_root pkt_pins pkt_deeper
split_reset_tree pkt $pkt_root $pkt_pins $keep
foreach flop_inst $pkt_deeper {
  note "packet counter bit [$flop_inst getName]: reset enters deeper, clear gated on D"
  gate_d $flop_inst pkt_d_[incr branch_count] $and2 [list B $keep] A
}

note "[llength $added] cells added"

# Place each new cell at the centre of its driver and loads
# Inputs count by their driver, the output by its loads, and new cells are
# left out, so a chain of new gates sits between the flops it joins.
foreach pass {1 2} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[$iterm isInputSignal] != [$other isOutputSignal]} continue
        set other_inst [$other getInst]
        if {$pass == 1 && [lsearch -exact $added $other_inst] >= 0} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      if {$pass == 2} {
        error "counter_clear: nothing to place [$inst getName] by"
      }
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# Legalize with every other cell locked, so only the given cells move
proc legalize_only {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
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

legalize_only $added
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "added    %-36s %-22s at %.3f %.3f um" [$inst getName] [master_name $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Time the edit with estimated wires on the new and changed nets
# The repairs estimate from placement (flow/eco.tcl), so every net is
# estimated and the release's SPEF is read again over the unchanged ones.
estimate_parasitics -placement
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
report_state edited

# Repair slew, capacitance and fanout, then hold to a margin
# The release closed hold at FF with 2.9 ps, less than the 4 to 6 ps by which
# a flat top reads hold inside a block worse, so hold is repaired here to
# 10 ps by the estimate. These constraints time the functional clocks only,
# and shift mode reads the input ports' hold lower: on the rebuilt release
# database, 10 ps gave +9.4 ps in func and +4.7 ps in shift at FF
# (rx_tdata[444]), and 13 ps added 539 buffers and 1,156 rerouted nets for
# +11.6 and +4.4 ps. Hold repair keeps 60 ps of estimated setup slack, as the
# release's ECO does. The shift mode's port paths are raised after the fix-up
# by threshold swaps alone (eco/shift_hold.tcl).
set hold_margin 10.0
set hold_setup_margin 60.0
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [master_name $inst]
}
repair_design -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose

# List the repairs. A start cell that they resized gets its master back, so
# that no start cell is moved by the legalization; a new cell keeps its size.
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend repaired $inst
    note [format "repair   %-36s %s" $name [master_name $inst]]
  } elseif {[dict get $masters $name] ne [master_name $inst]} {
    if {[lsearch -exact $added $inst] < 0} {
      note [format "restored %-36s %s (the repair chose %s)" $name [dict get $masters $name] [master_name $inst]]
      $inst swapMaster [$db findMaster [dict get $masters $name]]
    } else {
      lappend repaired $inst
      note [format "resized  %-36s %s -> %s" $name [dict get $masters $name] [master_name $inst]]
    }
  }
}
note "[llength $repaired] cells added or resized by the repairs"
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
legalize_only $repaired
report_state repaired

# Remove the wires of every touched net and route them again
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  note "rerouted $name ([llength [$net getITerms]] pins)"
}
note "[dict size $touched] nets rerouted"
global_route -end_incremental
set drc_report $report_dir/counter_clear_drc.rpt
file delete -force $drc_report
set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : ""}]
route_once [list -output_drc $drc_report -droute_end_iter 64 -verbose 1] $log
lassign [read_markers $drc_report] markers marker_nets
note "router violations $markers"
if {$markers > 0} {
  note "nets in violations: [lsort $marker_nets]"
}
check_antennas -report_file $report_dir/counter_clear_antennas.txt

# Fill the rows again and connect the supplies
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
check_placement
global_connect
write_db $::env(ECO_OUT)
note "wrote $::env(ECO_OUT)"

# Extract the new layout and time it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef -corner ss $::env(ECO_SPEF)
read_spef -corner ff $::env(ECO_SPEF)
report_state routed
close $report

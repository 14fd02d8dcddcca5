# Hand-off netlist, parasitics and constraints

set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
puts "handoff_readback: rsp.v with rsp_${mode}_$corner.sdc and rsp_$corner.spef"

# Read the platform's abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Read the corner's cells and the macro's typical view
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $handoff/rsp.v
link_design rsp_top

# Refuse any object query that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::strict_COMMAND {*}$args]]
    if {![llength $found]} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

read_sdc $handoff/rsp_${mode}_$corner.sdc
read_spef $handoff/rsp_$corner.spef

# Check every endpoint
foreach check [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  fail "$mode $corner: [lindex $check 0] [join [lrange $check 1 10] {, }]"
}

# Check that every driver with a load is annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set unloaded 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set bterm [$block findBTerm $name]
  set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[$block findITerm $name] getNet]}]
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  }
  if {$loads} {
    fail "driver $name has $loads loads but no parasitics in rsp_$corner.spef"
  } else {
    incr unloaded
  }
}
puts "handoff_readback: every loaded driver annotated, $unloaded unannotated drivers without loads"

# Report the block's slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff_readback: rsp.v %s %s  setup WNS %.1f ps  hold WNS %.1f ps" $mode $corner $setup $hold]

if {$failures} {
  puts "handoff_readback: rsp.v in $mode mode at $corner FAILED with $failures failures"
  exit 1
}
puts "handoff_readback: rsp.v in $mode mode at $corner passed"

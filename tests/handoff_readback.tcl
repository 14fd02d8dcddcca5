# Hand-off timing views in a wrapper

set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
puts "handoff_readback: $mode mode at $corner from $handoff"

# Read the platform's and the partition's abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff/rsp.lef

# Read the corner's RVT cells and the partition's view of the mode
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $handoff/rsp_${mode}_$corner.lib

read_verilog tests/cases/rsp_handoff_wrapper.v
link_design rsp_handoff_wrapper
if {[get_name [get_property [get_cells u_rsp] liberty_cell]] ne "rsp_top"} {
  fail "u_rsp is not bound to the hand-off Liberty view"
}

# Collect the wrapper's ports and the partition's tied outputs
set wrapper_ports {}
foreach port [get_ports *] {
  dict set wrapper_ports [get_full_name $port] 1
}
set tied {}
set fp [open $handoff/rsp.v r]
foreach {match net} [regexp -all -inline -line {^\s*TIE(?:LO|HI)\S+ \S+\s+\(\.[LH]\((\S+)\)\);} [read $fp]] {
  dict set tied $net 1
}
close $fp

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

# Adapt the mode's constraints to the wrapper
# The wrapper keeps the partition's port names, so the file applies as it
# stands, with three kinds of line dropped: current_design, lines that name
# pins or library cells inside the partition, which its Liberty view hides,
# and lines on ports that the wrapper's registers take inside.
set source_sdc $handoff/rsp_${mode}_$corner.sdc
set adapted_sdc $::env(WORK)/rsp_${mode}_$corner.sdc
set arrival {}
set dropped 0
set continued 0
set fp [open $source_sdc r]
set out [open $adapted_sdc w]
foreach line [split [read $fp] \n] {
  if {[regexp {^#\s+arrival (\S+) early (\S+) late (\S+) ps} $line -> clock early late]} {
    dict set arrival $clock [list $early $late]
  }
  set inside [regexp {^current_design |\[get_pins |\[get_lib_cells \{fakeram} $line]
  foreach {match port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $line] {
    if {![dict exists $wrapper_ports $port]} {
      set inside 1
    }
  }
  set continues [string match {*\\} $line]
  if {$inside} {
    if {$continued || $continues} {
      fail "a line to drop is part of a longer command: $line"
    }
    incr dropped
  } else {
    puts $out $line
  }
  set continued $continues
}
close $fp
close $out
puts "handoff_readback: dropped $dropped lines of [file tail $source_sdc]"
if {![dict size $arrival]} {
  fail "$source_sdc gives no clock arrival"
}
read_sdc $adapted_sdc

# Clock the wrapper's registers at the partition's arrival
# They stand for the neighbouring blocks, whose trees are balanced to it.
foreach register [get_cells u_*_reg] {
  set clock [get_name [get_property [get_pins [get_full_name $register]/CLK] clocks]]
  if {![dict exists $arrival $clock]} continue
  lassign [dict get $arrival $clock] early late
  set_clock_latency -min $early [get_pins [get_full_name $register]/CLK]
  set_clock_latency -max $late [get_pins [get_full_name $register]/CLK]
  puts "handoff_readback: [get_full_name $register] clocked by $clock at $early to $late ps"
}

# Check every endpoint and register
# An output that rsp.v ties to a constant has no arc in the Liberty view, so
# it is the only unconstrained endpoint allowed.
foreach check [sta::check_timing_cmd 1 1 0 1 1 1 1] {
  set objects [lrange $check 1 end]
  if {[string match "*unconstrained endpoints*" [lindex $check 0]]} {
    set objects [lmap name $objects {expr {[dict exists $tied $name] ? [continue] : $name}}]
    puts "handoff_readback: [expr {[llength $check] - 1 - [llength $objects]}] unconstrained outputs tied in rsp.v"
    if {![llength $objects]} continue
  }
  fail "$mode $corner: [lindex $check 0] [join [lrange $objects 0 9] {, }]"
}

# Report the paths through the wrapper's registers
foreach side {max min} {
  set paths [find_timing_paths -through [get_pins {u_*_reg/D u_*_reg/QN}] -path_delay $side -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no $side path through the wrapper's registers"
  }
  foreach path $paths {
    set slack [get_property $path slack]
    puts [format "handoff_readback: %s %-3s slack %9.1f ps  %s -> %s" $corner $side $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      fail "$side slack $slack ps from [get_full_name [get_property $path startpoint]]"
    }
  }
}
report_checks -through [get_pins u_rx_reg/QN] -path_delay min_max -format full_clock_expanded

if {$failures} {
  puts "handoff_readback: $mode mode at $corner FAILED with $failures failures"
  exit 1
}
puts "handoff_readback: $mode mode at $corner passed"

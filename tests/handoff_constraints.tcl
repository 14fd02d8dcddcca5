# Port slack under the hand-off constraints

set mode $::env(MODE)
set corner $::env(CORNER)
set constraints $::env(CONSTRAINTS)
set tolerance 0.01
proc fail {message} {
  puts "handoff_constraints: FAIL: $message"
  exit 1
}
if {$constraints ni {project handoff}} {
  fail "CONSTRAINTS is $constraints, not project or handoff"
}
set handoff_sdc $::env(HANDOFF)/rsp_${mode}_$corner.sdc
foreach file [list $::env(ODB) $::env(SPEF) constraints/rsp_$mode.sdc $handoff_sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
puts "handoff_constraints: $mode $corner with the $constraints constraints"

source scripts/read_corner.tcl
read_corner [string tolower $corner]
read_db $::env(ODB)

# Read the project's mode as the hand-off script does
# The reference registers are chosen when the file is read, so the parasitics
# come first, the tree flag is set and the drivers are held back until then, as
# in flow/handoff_timing.tcl.
read_spef $::env(SPEF)
if {$constraints eq "project"} {
  set ::clock_tree_built 1
  set drives {}
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    lappend ::drives $args
  }
  read_sdc constraints/rsp_$mode.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  foreach drive $drives {
    set_driving_cell {*}$drive
  }
} else {
  read_sdc $handoff_sdc
}
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Find the worst slack from every input and to every output
# Clock inputs are left out, because their paths start at the registers.
set slacks {}
set ports 0
foreach direction {from to} {
  set port_list [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach port $port_list {
    incr ports
    set name [get_full_name $port]
    foreach side {max min} {
      set worst {}
      foreach path [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
          fail "slack '$slack' of a $side path $direction $name is not a number"
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        dict set slacks [list $name $side] $worst
      }
    }
  }
  puts "handoff_constraints: $mode $corner timed [llength $port_list] ports ($direction)"
}
if {![dict size $slacks]} {
  fail "$mode $corner: no port path with the $constraints constraints"
}
puts "handoff_constraints: $mode $corner found [dict size $slacks] port paths in $ports ports"

# Record the project's slacks
if {$constraints eq "project"} {
  set fp [open $::env(SLACKS) w]
  dict for {key slack} $slacks {
    puts $fp [format "%s %s %.6f" {*}$key $slack]
  }
  close $fp
  puts "handoff_constraints: wrote $::env(SLACKS)"
  exit 0
}

# Read the project's slacks
set project {}
set fp [open $::env(SLACKS) r]
foreach line [split [read $fp] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 3 || [lindex $line 1] ni {max min} || ![string is double -strict [lindex $line 2]]} {
    close $fp
    fail "unparsed line in $::env(SLACKS): $line"
  }
  dict set project [list [lindex $line 0] [lindex $line 1]] [lindex $line 2]
}
close $fp
if {![dict size $project]} {
  fail "$mode $corner: no port path with the project constraints in $::env(SLACKS)"
}

# Compare port by port
set misses {}
set largest 0.0
set largest_at none
dict for {key slack} $project {
  if {![dict exists $slacks $key]} {
    lappend misses "[join $key]: [format %.4f $slack] ps with the project constraints, no path with the hand-off file"
    continue
  }
  set difference [expr {abs([dict get $slacks $key] - $slack)}]
  if {$difference > $largest} {
    set largest $difference
    set largest_at [join $key]
  }
  if {$difference > $tolerance} {
    lappend misses [format "%s: %.4f ps with the project constraints, %.4f ps with the hand-off file" \
                      [join $key] $slack [dict get $slacks $key]]
  }
}
dict for {key slack} $slacks {
  if {![dict exists $project $key]} {
    lappend misses "[join $key]: no path with the project constraints, [format %.4f $slack] ps with the hand-off file"
  }
}
foreach miss [lrange $misses 0 19] {
  puts "handoff_constraints: $mode $corner $miss"
}
set summary [format "%s %s: %d ports, %d port paths compared, largest difference %.4f ps (%s)" \
               $mode $corner $ports [dict size $project] $largest $largest_at]
if {[llength $misses]} {
  fail "$summary, [llength $misses] over $tolerance ps or unmatched"
}
puts "handoff_constraints: PASS $summary"

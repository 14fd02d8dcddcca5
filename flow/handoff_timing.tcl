# Hand-off Liberty view and constraints of one mode and corner

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF)
puts "handoff: $mode mode at $corner from $::env(HANDOFF_SOURCE)"

source scripts/read_corner.tcl
read_corner [string tolower $corner]
read_db $::env(HANDOFF_SOURCE)/6_final.odb

# Read the mode as sign-off does, on the extracted layout, holding back its drivers
# The reference registers of the port budgets are chosen as the file is read, so
# the parasitics come first. write_timing_model would count a driving cell's
# delay into every arc.
read_spef $::env(HANDOFF_SOURCE)/6_final.spef
set ::clock_tree_built 1
set drives {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::drives $args
}
read_sdc constraints/rsp_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(HANDOFF_SOURCE)/6_final.spef
set_propagated_clock [all_clocks]

# Write the Liberty view
# The command sets port delays, loads and derates aside itself, so the arcs
# are nominal and hold the mode's case analysis and exceptions only.
write_timing_model -library_name rsp_top_${mode}_$corner -cell_name rsp_top $out/rsp_${mode}_$corner.lib
puts "handoff: wrote $out/rsp_${mode}_$corner.lib"

# Set the drivers, then read the parasitics again for the new input slews
foreach drive $drives {
  set_driving_cell {*}$drive
}
read_spef $::env(HANDOFF_SOURCE)/6_final.spef

# Write the constraints as the timer holds them
set raw $out/rsp_${mode}_$corner.sdc.raw
write_sdc -no_timestamp $raw

# Find the clock arrival at each reference register
# OpenSTA counts a port delay with -reference_pin from the arrival at that pin,
# late for -max and early for -min. Each such delay is rewritten as a plain
# value with that arrival added.
set arrival {}
set fp [open $raw r]
set lines [split [read $fp] \n]
close $fp
foreach line $lines {
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin_name]} continue
  if {[dict exists $arrival $pin_name]} continue
  set pin [get_pins $pin_name]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    error "handoff: reference pin $pin_name sees clocks {$clocks}, not $clock alone"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "handoff: no clock arrival at $pin_name"
  }
  dict set arrival $pin_name [list $clock $early $late]
  puts [format "handoff: %-8s reference %s early %.1f ps late %.1f ps" $clock $pin_name $early $late]
}

# Rewrite the port delays with plain values
# An output reached only from registers of other clocks is timed by its
# crossing bound alone, which ignores the reference arrival, so its delay stays
# as it is. No plain value serves an output reached from both.
set plain {}
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{\S+\}\])(.*) -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
          $line -> command value clock_words flags pin_name port]} {
    lappend plain $line
    continue
  }
  lassign [dict get $arrival $pin_name] clock early late
  set counted 1
  if {$command eq "set_output_delay"} {
    set launch {}
    foreach start [get_fanin -to [get_ports $port] -startpoints_only -flat] {
      foreach found [get_property $start clocks] {
        dict set launch [get_name $found] 1
      }
    }
    set counted [dict exists $launch $clock]
    if {$counted && [dict size $launch] > 1} {
      error "handoff: output $port is reached from [dict keys $launch], so no plain delay against $clock holds for all"
    }
  }
  set sides [regexp -all -inline -- {-min|-max} $flags]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set flags [string trim [regsub -all -- {\s*(-min|-max)} $flags ""]]
  foreach side $sides {
    set offset [expr {$side eq "-max" ? $late : $early}]
    if {$command eq "set_output_delay"} {
      set offset [expr {$counted ? -$offset : 0.0}]
    }
    lappend plain [format "%s %.4f %s %s %s \[get_ports {%s}\]" $command [expr {$value + $offset}] $clock_words $side $flags $port]
  }
}
if {[lsearch -glob $plain "*reference_pin*"] >= 0} {
  error "handoff: a port delay with a reference pin was left in rsp_${mode}_$corner.sdc"
}

# Write the plain constraints
# The arrivals head the file, because the neighbouring registers must be clocked
# at them for the port delays to hold.
set fp [open $out/rsp_${mode}_$corner.sdc w]
puts $fp "# Hartland-RSP $mode mode, $corner corner\n"
puts $fp "# Clock arrival at the reference registers, in the port delays"
dict for {pin_name item} $arrival {
  lassign $item clock early late
  puts $fp [format "#   arrival %s early %.1f late %.1f ps" $clock $early $late]
}
foreach line $plain {
  puts $fp $line
}
close $fp
file delete $raw
puts "handoff: wrote $out/rsp_${mode}_$corner.sdc"

# Scan chain end rule

# A chain's last flop also drives its scan_out port. On a synchronizer stage
# that is a second load, which the crossing rules forbid. On the source
# register of a listed crossing, the crossing check can take the path to
# scan_out for that crossing and judge it under the crossing's scheme. The
# crossings are read from the sign-off configuration, so that they are listed
# in one place. This file may be sourced inside a proc (the clock tree stage's
# hook), so its state is kept in global variables.
set ::chain_end_config [file join [file dirname [file dirname [file normalize [info script]]]] signoff rsp.toml]

# Read the from and to lists of every crossing entry
# Each array must stand on one line and hold only quoted names.
proc read_crossings {path} {
  if {![file readable $path]} {
    utl::error FLW 971 "cannot read the crossing list in $path"
  }
  set fp [open $path r]
  set lines [split [read $fp] \n]
  close $fp
  set entries {}
  set entry {}
  set number 0
  foreach line [concat $lines {{[end]}}] {
    incr number
    if {[regexp {^\s*\[\[?[A-Za-z0-9_.-]+\]\]?\s*(#.*)?$} $line]} {
      if {[llength $entry]} {
        if {![dict exists $entry from]} {
          utl::error FLW 972 "$path:[dict get $entry line]: crossing entry without a from list"
        }
        lappend entries $entry
      }
      set entry [expr {[regexp {^\s*\[\[crossing\]\]} $line] ? [list line $number] : {}}]
      continue
    }
    if {![llength $entry] || ![regexp {^\s*(from|to)\s*=} $line -> key]} continue
    if {[dict exists $entry $key] || ![regexp {^\s*\w+\s*=\s*\[(.*)\]\s*(#.*)?$} $line -> list]} {
      utl::error FLW 973 "$path:$number: cannot read the $key list: $line"
    }
    if {![regexp {^\s*"[^"]*"(\s*,\s*"[^"]*")*\s*,?\s*$} $list]} {
      utl::error FLW 973 "$path:$number: cannot read the $key list: $line"
    }
    set names [regexp -all -inline {"[^"]*"} $list]
    dict set entry $key [lmap name $names {string range $name 1 end-1}]
  }
  if {![llength $entries]} {
    utl::error FLW 974 "no crossing entry in $path"
  }
  return $entries
}

# Give a database instance its sign-off name
# The database escapes slashes and brackets and keeps the suffix that Yosys
# adds to a flop's name (u_regs\/counter_select\[2\]$_DFFE_PP_), where the
# sign-off name is u_regs.counter_select[2].
proc signoff_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  return [string map {/ .} $name]
}

# Match a sign-off name, in which a bus's name covers every bit
# A sign-off name has * as its only wildcard, so brackets are taken literally.
proc name_matches {pattern name} {
  set pattern [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
  while {![string match $pattern $name]} {
    if {![regsub {\[[0-9]+\]$} $name {} name]} {
      return 0
    }
  }
  return 1
}

# Collect the crossing source registers
# An entry whose to list leaves out scan_out cannot take the path to it, so
# its sources may end a chain. That exempts the FIFO storage and the context
# pipeline's test-mode bypass, whose sources make up whole core chains. "*" is
# passed over, and a name that matches no register must be a port.
proc read_chain_end_rule {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      lappend registers [list [signoff_name $inst] [$inst getName]]
    }
  }
  set ports [lmap bterm [$block getBTerms] {$bterm getName}]
  set scan_outs [lsearch -all -inline -glob $ports {scan_out\[*\]}]
  if {![llength $scan_outs]} {
    utl::error FLW 979 "no scan_out port"
  }
  set ::chain_end_sources {}
  foreach entry [read_crossings $::chain_end_config] {
    set line [dict get $entry line]
    if {[dict exists $entry to]} {
      set reaches 0
      foreach pattern [dict get $entry to] {
        foreach port $scan_outs {
          if {[name_matches $pattern $port]} {
            set reaches 1
          }
        }
      }
      if {!$reaches} continue
    }
    foreach pattern [dict get $entry from] {
      if {$pattern eq "*"} continue
      set matched 0
      foreach register $registers {
        lassign $register name inst_name
        if {[name_matches $pattern $name]} {
          dict set ::chain_end_sources $inst_name $pattern
          incr matched
        }
      }
      foreach port $ports {
        if {[name_matches $pattern $port]} {
          incr matched
        }
      }
      if {!$matched} {
        utl::error FLW 975 "$::chain_end_config:$line: $pattern matches no register or port"
      }
    }
  }
  puts "chain_ends: [dict size $::chain_end_sources] crossing source registers may not end a chain"
}

# Say why a flop may not end a chain, or return an empty string
proc chain_end_reason {inst} {
  if {[string match *_sync*stage* [$inst getName]]} {
    return "a synchronizer stage"
  }
  if {[dict exists $::chain_end_sources [$inst getName]]} {
    return "a source of the crossing from [dict get $::chain_end_sources [$inst getName]]"
  }
  return ""
}

# Move the nearest earlier flop that may end the chain to its end
proc clear_chain_end {flops label} {
  set last [lindex $flops end]
  set reason [chain_end_reason $last]
  if {$reason eq ""} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {[chain_end_reason [lindex $flops $index]] eq ""} break
  }
  if {$index < 0} {
    utl::error FLW 976 "$label holds no flop that may end it"
  }
  set tail [lindex $flops $index]
  puts "$label: [$last getName] is $reason, [$tail getName] moved to the end"
  return [concat [lreplace $flops $index $index] [list $tail]]
}

# Follow a net through buffers and inverters to the scan inputs that it drives
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
      lappend loads {*}[scan_loads $output]
    }
  }
  return $loads
}

# Check that a net reaches another through buffers and inverters
proc drives_net {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
      if {[drives_net $output $target]} {
        return 1
      }
    }
  }
  return 0
}

# Trace every chain from scan_in to scan_out and check its last flop
proc check_chain_ends {block} {
  set failed 0
  for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL" || [$scan_in getNet] eq "NULL"} {
      utl::error FLW 977 "scan chain $chain has no connected scan_in or scan_out port"
    }
    set net [$scan_in getNet]
    set last "NULL"
    set seen {}
    while {[llength [set loads [scan_loads $net]]]} {
      if {[llength $loads] > 1} {
        utl::error FLW 977 "scan chain $chain branches after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      }
      set last [lindex $loads 0]
      if {[dict exists $seen [$last getName]]} {
        utl::error FLW 977 "scan chain $chain loops at [$last getName]"
      }
      dict set seen [$last getName] 1
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 977 "scan chain $chain stops at [$last getName], whose QN is open"
      }
    }
    if {$last eq "NULL" || ![drives_net $net [$scan_out getNet]]} {
      utl::error FLW 977 "scan chain $chain does not reach scan_out\[$chain\]"
    }
    set reason [chain_end_reason $last]
    if {$reason ne ""} {
      puts "FAIL: scan chain $chain ends on [$last getName], $reason"
      incr failed
    } else {
      puts "chain_ends: scan chain $chain, [dict size $seen] flops, ends on [$last getName]"
    }
  }
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
  if {$chain == 0 || $chain != $ports} {
    utl::error FLW 977 "$ports scan_in ports, but chains numbered 0 to [expr {$chain - 1}] only"
  }
  if {$failed} {
    utl::error FLW 978 "$failed of $chain scan chains end on a synchronizer stage or a crossing source"
  }
  puts "PASS: none of $chain scan chains ends on a synchronizer stage or a crossing source"
}

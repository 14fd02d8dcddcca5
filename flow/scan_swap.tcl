# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive and Vt. SDFH has only QN,
# like DFFHQN, so D, CLK and QN keep their nets. The OCC control flops run on
# the raw PLL clocks and stay plain, off the chains. So does the descriptor
# FIFO's storage array, which the 16 chains of 900 flops cannot hold.
# Database names escape the separator and brackets, so they are matched unescaped.
set storage_pattern {u_descriptor_fifo/g_word\[*\].word_data*}
set storage_expected [expr {16 * 160}]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no scan_en net to drive the scan enables"
}

set swapped 0
set kept 0
set storage 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[string match u_occ_* $name]} {
    incr kept
    continue
  }
  if {[string match $storage_pattern [string map {\\ {}} $name]]} {
    incr storage
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 923 "$name has no net on $pin"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Loop the flop's own output into its scan input until the chains are
  # stitched, so that no input floats and no tie cell is spent on it.
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Check that no plain flop is left outside the OCCs and the storage array
if {$storage != $storage_expected} {
  utl::error FLW 924 "$storage storage flops of the descriptor FIFO found, $storage_expected expected"
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && ![string match u_occ_* [$inst getName]]
      && ![string match $storage_pattern [string map {\\ {}} [$inst getName]]]} {
    utl::error FLW 922 "[$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept OCC control flops and $storage storage flops kept"

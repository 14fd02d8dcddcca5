# Descriptor FIFO region

# Keep the descriptor FIFO's words and output register in the middle band,
# between the context pipeline's descriptor write and the dispatcher. Left
# free, the placer spreads each word along the whole macro row after the bits
# of the context pipeline, so that a word's gated clock net spans 200 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box {150.0 58.0 210.0 86.0}

# Snap the box to the rows and sites, so that no cell straddles its edge
set row [lindex [$block getRows] 0]
set origin [$row getOrigin]
set site [$row getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]
lassign $box x0 y0 x1 y1
set x0 [expr {[lindex $origin 0] + int(ceil(($x0 * $dbu - [lindex $origin 0]) / $step_x)) * $step_x}]
set x1 [expr {[lindex $origin 0] + int(floor(($x1 * $dbu - [lindex $origin 0]) / $step_x)) * $step_x}]
set y0 [expr {[lindex $origin 1] + int(ceil(($y0 * $dbu - [lindex $origin 1]) / $step_y)) * $step_y}]
set y1 [expr {[lindex $origin 1] + int(floor(($y1 * $dbu - [lindex $origin 1]) / $step_y)) * $step_y}]

set region [odb::dbRegion_create $block descriptor_fifo]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region descriptor_fifo]

# Put the words, their gates and the output register in it
set members 0
set flops 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_descriptor_fifo/(g_word\[\d+\]\.|read_data\[)} $name]} {
    $group addInst $inst
    incr members
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
}
set expected [expr {16 * 160 + 160}]
if {$flops != $expected} {
  utl::error FLW 991 "$flops flops of the descriptor FIFO found for its region, $expected expected"
}
puts [format "fifo_region: %d cells of the descriptor FIFO, %d of them flops, in x %.3f to %.3f um, y %.3f to %.3f um" \
  $members $flops [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]

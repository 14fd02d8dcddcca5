# Hand-off abstract and netlist

set out $::env(HANDOFF)
read_db $::env(HANDOFF_SOURCE)/6_final.odb

# Write the abstract
# Every layer that the partition uses is obstructed across it, so the top routes
# nothing of its own over it below M8.
write_abstract_lef -bloat_occupied_layers $out/rsp.lef
puts "handoff: wrote $out/rsp.lef"

# Write the netlist without taps, decaps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/rsp.v
puts "handoff: wrote $out/rsp.v"

# Hand-off views of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
array set stamp {SS {211120 220122 220123} TT {211120 220122 220123} FF {211120 220122 220123}}
lassign $stamp($corner) simple_date invbuf_date seq_date

# read the corner's cells and the macro's only view
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_${simple_date}.lib.gz INVBUF_${vt}_${corner}_nldm_${invbuf_date}.lib.gz \
                      OA_${vt}_${corner}_nldm_${simple_date}.lib.gz SIMPLE_${vt}_${corner}_nldm_${simple_date}.lib.gz \
                      SEQ_${vt}_${corner}_nldm_${seq_date}.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(FINAL_ODB)

# Skip the SDC's driving cell: write_timing_model would count its delay into every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source constraints/rsp_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# extract the corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/rsp_$corner.spef
set_propagated_clock [all_clocks]

# write the views
write_timing_model $out/rsp_$corner.lib
if {$corner == "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/rsp.lef
  write_verilog $out/rsp.v
}
puts "handoff: $corner views written to $out"

# Standard cell and macro views of one corner

# The macro has a typical view only, which every corner reads.
proc read_corner {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {ss SS tt TT ff FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
      set path $lib_dir/asap7sc7p5t_$group
      if {![file exists $path]} {
        error "read_corner: $path is missing"
      }
      read_liberty $path
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}

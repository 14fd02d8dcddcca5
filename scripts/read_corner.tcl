# Standard cell and macro views of one corner

# The macro has a typical view only, which every corner reads. Further
# arguments go to read_liberty, such as -corner where a session holds both
# corners. The fast corner then reads the flow's copy of the macro view,
# because OpenSTA keeps one library of a name.
proc read_corner {corner args} {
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
      read_liberty {*}$args $path
    }
  }
  set macro_lib $lib_dir/fakeram_256x64.lib
  if {[llength $args] && $corner eq "ff"} {
    set macro_lib $::env(FAST_MACRO_LIB)
  }
  read_liberty {*}$args $macro_lib
}

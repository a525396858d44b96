# Standard-cell Liberty of one corner (SS or FF) in the three Vt flavours, and the bank macro.
# The releases are the platform's own, since the kit also ships a later SIMPLE RVT FF file.
proc kit_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach path [lsort [glob $lib_dir/asap7sc7p5t_*.lib*]] {
    set name [file tail $path]
    if {[regexp "^asap7sc7p5t_(AO|OA|SIMPLE)_(L|R|SL)VT_${corner}_nldm_211120\\.lib" $name] ||
        [regexp "^asap7sc7p5t_INVBUF_(L|R|SL)VT_${corner}_nldm_220122\\.lib" $name] ||
        [regexp "^asap7sc7p5t_SEQ_(L|R|SL)VT_${corner}_nldm_220123\\.lib" $name]} {
      lappend libs $path
    }
  }
  if {[llength $libs] != 15} {
    error "found [llength $libs] $corner standard-cell libraries, expected 15"
  }
  lappend libs $lib_dir/fakeram7_64x256.lib
  return $libs
}

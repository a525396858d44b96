foreach name {RBD_DESIGN RBD_MODE RBD_ODB RBD_SPEF RBD_SDC RBD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set needed [list $::env(RBD_ODB) $::env(RBD_SPEF) $::env(RBD_SDC)]
if {[info exists ::env(RBD_SLICE_LIBS)]} {
  lappend needed {*}$::env(RBD_SLICE_LIBS)
}
foreach path $needed {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}
set design $::env(RBD_DESIGN)
set mode $::env(RBD_MODE)

# The kit's cell libraries carry timing groups on output pins, which the reader skips.
suppress_message STA 1212

# LIBRARIES
# Both sign-off corners are loaded, so that each port delay's reference register is the one
# nearest the mean clock arrival at SS and at FF together.
source [file dirname [info script]]/../flow/scripts/kit_libs.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach lib [kit_libs $kit_corner] {
    read_liberty -corner $corner $lib
  }
}
if {[info exists ::env(RBD_SLICE_LIBS)]} {
  foreach corner {slow fast} lib $::env(RBD_SLICE_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RBD_ODB)
read_spef $::env(RBD_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(RBD_SDC)

write_sdc -no_timestamp $::env(RBD_OUT)/${design}_$mode.sdc
puts "HANDOFF $design $mode constraints written"

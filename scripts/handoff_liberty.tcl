foreach name {RBD_DESIGN RBD_CORNER RBD_ODB RBD_SPEF RBD_SDC RBD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set needed [list $::env(RBD_ODB) $::env(RBD_SPEF) $::env(RBD_SDC)]
if {[info exists ::env(RBD_SLICE_LIB)]} {
  lappend needed $::env(RBD_SLICE_LIB)
}
foreach path $needed {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}
set design $::env(RBD_DESIGN)
set corner $::env(RBD_CORNER)

# The kit's cell libraries carry timing groups on output pins, which the reader skips.
suppress_message STA 1212

# LIBRARIES
source [file dirname [info script]]/../flow/scripts/kit_libs.tcl
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
if {[info exists ::env(RBD_SLICE_LIB)]} {
  read_liberty $::env(RBD_SLICE_LIB)
}
read_db $::env(RBD_ODB)

# CONSTRAINTS
# The timing model counts an input's driving cell into its arcs, and the clock port's into
# every arc. The slice's SDC leaves its drivers out under RBD_ABSTRACT, the top's has no such
# switch, so set_driving_cell does nothing while either is read.
set ::env(RBD_ABSTRACT) 1
rename set_driving_cell held_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(RBD_SPEF)

# The model counts source latency into its arcs, so it is cleared.
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $::env(RBD_OUT)/${design}_$corner.lib
puts "HANDOFF $design $corner Liberty written"

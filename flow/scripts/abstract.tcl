# Slice views for the top, one corner a session. With several corners loaded, every view got
# the slow clock-to-output, which hides hold at the top.
source [file dirname [info script]]/kit_libs.tcl
set corner $::env(RBD_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach lib [kit_libs $kit_corner] {
  read_liberty $lib
}
read_db $::env(RBD_ODB)
read_sdc $::env(RBD_SDC)
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -placement

# The model counts source latency into its arcs, so it is cleared.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rbd_slice_$corner $::env(RBD_VIEWS)/rbd_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RBD_VIEWS)/rbd_slice.lef
}

# Slice views for the top, one corner a session. With several corners loaded, every view got
# the slow clock-to-output, which hides hold at the top.
source [file dirname [info script]]/kit_libs.tcl
set corner $::env(RBD_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach lib [kit_libs $kit_corner] {
  read_liberty $lib
}
read_db $::env(RBD_ODB)
if {[info exists ::env(RBD_SPEF)]} {
  # The routed slice: its built tree and extracted parasitics.
  set ::clock_tree_built 1
  read_sdc $::env(RBD_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RBD_SPEF)
} else {
  # The placed slice: ideal clocks and estimated parasitics.
  read_sdc $::env(RBD_SDC)
  source [file dirname [info script]]/parasitics.tcl
  estimate_parasitics -placement
}

# The model counts source latency into its arcs, so it is cleared.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rbd_slice_$corner $::env(RBD_VIEWS)/rbd_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RBD_VIEWS)/rbd_slice.lef
}

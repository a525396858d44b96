# SHIFT HOLD LIST FOR THE SLICE ECO
# The ECO round repairs in func, and the slice's SDC sets port delays on reference pins,
# which one session cannot read twice. Shift hold is therefore read here, in a session of
# its own for one corner (RBD_CORNER = SS or FF), on the routed slice with its extraction,
# and every endpoint that misses hold is written with its slack to RBD_SHIFT_LIST. The ECO
# then puts delay on those endpoints and checks func setup on them.
#
# The shift constants go on the scan flops' SE pins rather than the ports (shift_case.tcl).
foreach name {RBD_ODB RBD_SPEF RBD_SDC RBD_CORNER RBD_SHIFT_LIST RBD_FLOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source $::env(RBD_FLOW)/scripts/kit_libs.tcl
foreach lib [kit_libs $::env(RBD_CORNER)] {
  read_liberty $lib
}
read_db $::env(RBD_ODB)
read_spef $::env(RBD_SPEF)
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
source $::env(RBD_FLOW)/scripts/shift_case.tcl
rbd_shift_case_begin
read_sdc $::env(RBD_SDC)
rbd_shift_case_end
set_propagated_clock [all_clocks]

set margin_ps 10
set stream [open $::env(RBD_SHIFT_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin_ps] {
  set pin [get_property $path endpoint]
  # Path slacks are in the SDC's unit, ps.
  set slack [get_property $path slack]
  puts $stream [list [get_full_name $pin] [format %.1f $slack]]
  incr count
}
close $stream
puts [format "SHIFT HOLD %s: %d endpoints under %d ps, worst %.1f ps" $::env(RBD_CORNER) $count \
  $margin_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]

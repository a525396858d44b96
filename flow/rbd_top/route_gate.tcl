# Detailed routing starts only when the sign-off SDC of every mode, read on the global route's
# parasitics one corner a session, leaves setup no worse than RBD_GATE_SETUP_PS at SS in func
# and bist and hold no worse than RBD_GATE_HOLD_PS at SS and FF in every mode.
foreach name {RBD_ODB RBD_SPEF RBD_SDC RBD_SLICE_VIEWS SIGNOFF_MODE RBD_CORNER RBD_GATE_SETUP_PS RBD_GATE_HOLD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set view [dict get {SS slow FF fast} $::env(RBD_CORNER)]
# The estimate writes one SPEF a corner, named after the corner.
set spef [file rootname $::env(RBD_SPEF)]_$view.spef
foreach path [list $::env(RBD_ODB) $spef $::env(RBD_SDC)] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(RBD_CORNER)

# LIBRARIES
source $::env(RBD_FLOW)/scripts/kit_libs.tcl
foreach lib [concat [kit_libs $corner] [list $::env(RBD_SLICE_VIEWS)/rbd_slice_$view.lib]] {
  read_liberty $lib
}
read_db $::env(RBD_ODB)

# GLOBAL ROUTE PARASITICS
# The flow writes the parasitics of its last global-route estimate as SPEF. Guides read back
# give no estimate (GRT-0008): on run rbd_top_fourth_route's database, with the same views,
# func hold at SS read -67.3 ps from the guides and -26.3 ps from the SPEF of a fresh route.
read_spef $spef
set ::clock_tree_built 1
if {$mode eq "shift"} {
  # The shift constants go on the scan flops' SE pins and the clock mux selects rather than
  # the ports, so that OpenSTA passes the clock through the gates as signoff does, also while
  # the SDC picks its reference pins (shift_case.tcl).
  source $::env(RBD_FLOW)/scripts/shift_case.tcl
  rbd_shift_case_begin
  read_sdc $::env(RBD_SDC)
  rbd_shift_case_end
} else {
  read_sdc $::env(RBD_SDC)
}
set_propagated_clock [all_clocks]

# VERDICT
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set verdict PASS
if {$corner eq "SS" && $mode ne "shift" && $setup < $::env(RBD_GATE_SETUP_PS)} {
  set verdict FAIL
}
if {$hold < $::env(RBD_GATE_HOLD_PS)} {
  set verdict FAIL
}
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts [format "GATE %s %s %s setup %.1f ps hold %.1f ps" $verdict $mode $corner $setup $hold]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

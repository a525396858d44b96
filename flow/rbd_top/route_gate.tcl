# Detailed routing starts only when the sign-off SDC of every mode, read on the global route's
# parasitics one corner a session, leaves setup no worse than RBD_GATE_SETUP_PS at SS in func
# and bist and hold no worse than RBD_GATE_HOLD_PS at SS and FF in every mode.
foreach name {RBD_ODB RBD_GUIDES RBD_SDC RBD_SLICE_VIEWS SIGNOFF_MODE RBD_CORNER RBD_GATE_SETUP_PS RBD_GATE_HOLD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(RBD_ODB) $::env(RBD_GUIDES) $::env(RBD_SDC)] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(RBD_CORNER)

# LIBRARIES
source $::env(RBD_FLOW)/scripts/kit_libs.tcl
set view [dict get {SS slow FF fast} $corner]
foreach lib [concat [kit_libs $corner] [list $::env(RBD_SLICE_VIEWS)/rbd_slice_$view.lib]] {
  read_liberty $lib
}
read_db $::env(RBD_ODB)

# GLOBAL ROUTE PARASITICS
source $::env(RBD_FLOW)/scripts/parasitics.tcl
read_guides $::env(RBD_GUIDES)
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  # OpenSTA passes no clock edge through a clock gate whose SE is held high, while signoff
  # times the registers behind it. The scan enable constant moves from the port to the scan
  # flops' SE pins, so that the gated registers keep their hold checks here too.
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
}
estimate_parasitics -global_routing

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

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

# HOLD LIST
# With RBD_HOLD_LIST set, every endpoint under RBD_HOLD_LIST_MARGIN_PS of hold is written
# with its hold slack and its worst setup slack in this mode and corner, in ps, for the
# delay stage that follows the global route (grt_hold.tcl).
if {[info exists ::env(RBD_HOLD_LIST)] && $::env(RBD_HOLD_LIST) ne ""} {
  # The path ends are read first: a later search frees them.
  # With each end, the input pins of its worst hold path from the endpoint back (the
  # endpoint and the path's start left out) go to RBD_HOLD_LIST.paths, where the delay stage
  # finds a pin for buffers that the endpoint's own setup slack does not allow: this mode's
  # path, which in shift is not the path that func times.
  set ends {}
  set path_pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(RBD_HOLD_LIST_MARGIN_PS)] {
    set end_pin [get_property $path endpoint]
    lappend ends [list $end_pin [get_property $path slack]]
    set pins {}
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend pins [get_full_name $pin]
      }
    }
    dict set path_pins [get_full_name $end_pin] [lreverse $pins]
  }
  set stream [open $::env(RBD_HOLD_LIST).paths w]
  dict for {name pins} $path_pins {
    puts $stream [list $name $pins]
  }
  close $stream
  set stream [open $::env(RBD_HOLD_LIST) w]
  foreach end $ends {
    lassign $end pin hold_slack
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack]} {
      set setup_slack 1e6
    }
    puts $stream [list [get_full_name $pin] [format %.1f $hold_slack] [format %.1f $setup_slack]]
  }
  close $stream
  puts "HOLD LIST $mode $corner: [llength $ends] endpoints"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]

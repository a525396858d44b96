# SHIFT HOLD REPAIR
# Shift holds scan_en and test_mode high. OpenSTA passes no clock edge through a clock gate
# whose SE is held high, so the constants go on the scan flops' SE pins and on the ring clock
# mux's selects rather than on the ports: the gates then pass the clock, and the registers
# behind them keep their hold checks. Hold does not depend on the 10 ns shift period, so the
# flow's clocks stay as they are.
# The func constraints also cut every path from scan_in, which only shift uses, so the cut
# is lifted for the shift pass: in run rbd_top_fourth_route no repair saw those paths, and the
# shift read at global route had scan_in hold misses of up to -121 ps at SS.
proc shift_constants {value} {
  if {$value eq "on"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
  } else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_in[*]}]
  }
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  set selects [get_pins -hierarchical *u_clock_mux.u_mux/A2]
  set deselects [get_pins -hierarchical *u_clock_mux.u_mux/B2]
  if {$value eq "off"} {
    unset_case_analysis $scan_enables
    unset_case_analysis $selects
    unset_case_analysis $deselects
  } else {
    set_case_analysis 1 $scan_enables
    set_case_analysis 1 $selects
    set_case_analysis 0 $deselects
  }
  return [llength $scan_enables]
}

proc shift_hold_repair {parasitics} {
  set count [shift_constants on]
  utl::info FLW 971 "shift: $count scan enables held high"
  estimate_parasitics -$parasitics
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(RBD_HOLD_ITERATIONS) -verbose
  shift_constants off
}

# FUNC CHECK
# After the shift repair, func setup and hold are read again in the flow's mode, which holds
# both controls low as func does.
proc func_check {parasitics} {
  estimate_parasitics -$parasitics
  puts "FUNC CHECK"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# SHIFT CONSTANTS FOR OPENSTA
# Shift holds scan_en and test_mode at 1. OpenSTA passes no clock edge through a clock gate
# whose SE is held at 1, so with those constants on the ports the registers behind every gate
# lose their clock, and the SDC's mean register arrival, which picks the reference pin of
# every port delay as the SDC is read, is taken over the ungated registers alone. signoff times
# the gated registers, and in run rbd_slice_outline its reference pin in shift was a register
# behind the dispatch output gate, 21 ps later than the one that OpenSTA picked.
#
# rbd_shift_case_begin, called before read_sdc, has set_case_analysis put the scan_en constant
# on the scan flops' SE pins and the test_mode constant on the ring clock mux's selects (the
# top's only other use of it that changes timing), and leave both ports free, so that the
# gates pass the clock. rbd_shift_case_end restores the command.
proc rbd_shift_scan_enables {} {
  set pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc rbd_shift_case_begin {} {
  rename ::set_case_analysis ::rbd_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set others {}
    foreach object $objects {
      set name [get_full_name $object]
      if {$name eq "scan_en" && [llength [get_ports -quiet scan_en]]} {
        set pins [rbd_shift_scan_enables]
        ::rbd_set_case_analysis $value $pins
        utl::info FLW 972 "shift: scan_en constant on [llength $pins] scan flop SE pins"
      } elseif {$name eq "test_mode" && [llength [get_ports -quiet test_mode]]} {
        set selects [get_pins -quiet -hierarchical *u_clock_mux.u_mux/A2]
        set deselects [get_pins -quiet -hierarchical *u_clock_mux.u_mux/B2]
        if {[llength $selects]} {
          ::rbd_set_case_analysis $value $selects
          ::rbd_set_case_analysis [expr {!$value}] $deselects
        }
        utl::info FLW 973 "shift: test_mode constant on [llength $selects] clock mux selects"
      } else {
        lappend others $object
      }
    }
    if {[llength $others]} {
      ::rbd_set_case_analysis $value $others
    }
  }
}

proc rbd_shift_case_end {} {
  rename ::set_case_analysis {}
  rename ::rbd_set_case_analysis ::set_case_analysis
}

# TEST CONTROL NETS
# The flow holds test_mode and scan_en at 0, and repair skips a net under case analysis, so
# both nets (south edge to the four slices, the ring clock mux and every scan flop) are
# buffered here with the analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# SETUP REPAIR
# The grant and map paths of the crossbar cross the spine, and the placer's buffering leaves
# them on small drivers. Sizing and buffering them here, on the placed database, is what the
# placed timing of the top is judged on. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLIES
source $::env(RBD_FLOW)/scripts/supplies.tcl

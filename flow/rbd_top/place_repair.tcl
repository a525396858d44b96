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

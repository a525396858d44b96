# REPAIR ON GLOBAL ROUTE PARASITICS
# Setup and hold in the flow's mode, both capped, then hold in shift, then func is read again.
# Each round reroutes only the nets that it changed. Uncapped, hold repair here sat at -20.7 ps
# on one scan input for 1,500 iterations (run rbd_top_fourth_route).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -max_iterations $::env(RBD_REPAIR_ITERATIONS)
repair_timing_helper -hold -max_iterations $::env(RBD_HOLD_ITERATIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

source $::env(RBD_FLOW)/rbd_top/shift_hold.tcl
global_route -start_incremental
shift_hold_repair global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
func_check global_routing

# CLOCK STRUCTURE REPORT
set ::rbd_clock_report $::env(REPORTS_DIR)/clock_structure_grt.rpt
source $::env(RBD_FLOW)/rbd_top/clock_report.tcl

# The guides were written before this hook, so they are written again with the new nets.
write_guides $::env(RESULTS_DIR)/route.guide

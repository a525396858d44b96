# REPAIR ON GLOBAL ROUTE PARASITICS
# Setup in the flow's mode, capped, then func is read again on a full route; hold is left to
# the hold delay stage (below). The repair reroutes only the nets that it changed.
# The global-route stage reads the SDC that the tree stage wrote, whose port delays count
# from the register that had the mean clock arrival then. With RBD_GRT_REPAIR = none this
# hook only writes the guides and the SPEF, and grt_again.tcl repairs on a fresh read.
if {[info exists ::env(RBD_GRT_REPAIR)] && $::env(RBD_GRT_REPAIR) eq "none"} {
  write_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
  return
}
# RBD_GRT_RESUME = shift starts from the database that the func repair below wrote
# (grt_again.tcl reads it and routes it afresh), for a run that stopped after it.
set grt_resume [expr {[info exists ::env(RBD_GRT_RESUME)] && $::env(RBD_GRT_RESUME) eq "shift"}]
if {!$grt_resume} {
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
# Every violating endpoint is repaired here, since the route gate holds them all: at the
# flow's 10%, 158 of 175 endpoints were left alone in run rbd_top_fourth_route.
repair_timing_helper -setup -repair_tns 100 -max_iterations $::env(RBD_REPAIR_ITERATIONS)
# Hold is not repaired here. At the flow's 10 ps margin the resizer's hold repair on this
# route worked on 2,438 endpoints for over 80 minutes and held one scan input at -3.3 ps
# (run rbd_top_repairs); at a 2 ps margin it made 260 iterations in 30 minutes, each slower
# than the last, as every buffer it placed was legalized and routed again by the incremental
# router. The hold delay stage after this one (grt_hold.tcl) reads every mode and corner
# with the sign-off SDC on a full route and puts delay buffers in front of every endpoint
# under 8 ps, before its one global route.
detailed_placement
# The repaired database is kept, so that a failure further on does not cost the repair (73
# minutes of hold repair in the first run of grt_again.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_func_repaired.odb
# The incremental route may end congested where the hold buffers crowd (GRT-0116 in that
# run, after a fresh route with no overflow at 28.6% usage): it carries on, and a full
# route at the end decides.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
# A congested incremental route leaves no estimate (EST-0005 in the second run of
# grt_again.tcl), so the shift pass starts from a full route.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_full.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
}

# The shift pass is left to the hold delay stage too, for the same reason.
source $::env(RBD_FLOW)/rbd_top/shift_hold.tcl

# FULL ROUTE
# One global route of every net with the stage's own congestion iterations, which must end
# without overflow; the func check and the guides read it.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
func_check global_routing

# CLOCK STRUCTURE REPORT
set ::rbd_clock_report $::env(REPORTS_DIR)/clock_structure_grt.rpt
source $::env(RBD_FLOW)/rbd_top/clock_report.tcl

# The guides were written before this hook, so they are written again with the new nets,
# and the last estimate is written as SPEF for the route gate, which cannot estimate from
# guides.
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef

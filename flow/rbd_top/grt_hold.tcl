# HOLD DELAY ON THE GLOBAL ROUTE
# The flow's hold repairs run on the incremental router's estimate in the flow's own view of
# the modes, and a full route of the same database reads 25 to 30 ps apart on some paths (run
# rbd_top_grt_again). The route gate, one mode and corner a session with the sign-off SDC on
# the full route's SPEF, then still found hold misses: -15.5 ps in func at FF, and in shift
# -65.9 ps at SS on scan_in[58] into a ring register, whose clock comes through the ring
# clock mux 137 ps after the register that the scan ports' delays count from. The flow's
# repair stopped on that endpoint after two buffers and 1,050 iterations (RSZ-0064).
#
# The gate's sessions write every endpoint under the margin with its hold and setup slack
# (route_gate.tcl, RBD_HOLD_LIST). This stage puts a chain of delay buffers in front of each
# such endpoint, sized for its worst corner, and never more than its setup slack at SS can
# carry. Every other cell keeps its place, and a full global route ends the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_1_grt_hold_in.odb
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(RBD_FLOW)/rbd_top/hold_delay.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# The func constraints are read on placement estimates, which serve only the setup cap below;
# the lists carry the route's own slacks. Buffers are inserted before the route: inserted
# after pin access and a global route, the first one stopped the placer's legality check
# (signal 8 in Opendp::pointOffMacro).
estimate_parasitics -placement
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
log_cmd read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
puts "GRT HOLD START"
report_worst_slack -max
report_worst_slack -min

# DELAY
# Delay buffers in front of every listed endpoint, to RBD_HOLD_TARGET_PS of hold at its worst
# corner, within its setup slack (hold_delay.tcl); only they move at legalization.
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [[$inst getMaster] getName]
}
set lists [rbd_hold_lists_read [split $::env(RBD_HOLD_LISTS)]]
# Each round of the stage names its buffers apart (RBD_HOLD_PREFIX, flow.mk).
set prefix grt_hold
if {[info exists ::env(RBD_HOLD_PREFIX)] && $::env(RBD_HOLD_PREFIX) ne ""} {
  set prefix $::env(RBD_HOLD_PREFIX)
}
rbd_hold_delay_insert $lists $::env(RBD_HOLD_TARGET_PS) $prefix
rbd_legalize_new $names_before

# FULL ROUTE
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "GRT HOLD END (func, flow corners)"
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

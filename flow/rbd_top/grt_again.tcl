# GLOBAL ROUTE AGAIN
# Reroutes a saved global-route database and runs the flow's own post-route hook on it
# (grt_post.tcl: repair in func, hold in shift, func check, guides and SPEF), without the
# pin access, placement and repairs before it. It serves when the slice views change after
# the top's global route, or when the hook changes: the top then restarts from here rather
# than from its tree. The database in is 5_1_grt_in.odb in RESULTS_DIR (a copy of the last
# global route); the result replaces 5_1_grt.odb, which the detailed route reads.
#
# The sign-off SDC is read fresh once the new route's parasitics are estimated, not from the
# SDC that the tree stage wrote: its port delays count from the register that had the mean
# clock arrival when it was read, and on run rbd_top_fourth_route's global route the mean had
# moved 39 ps since the tree stage (spill input setup -17.6 ps from the written SDC, -56.4 ps
# from a fresh read, as signoff reads it).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(RBD_GRT_RESUME)] && $::env(RBD_GRT_RESUME) eq "shift"} {
  log_cmd read_db $::env(RESULTS_DIR)/5_1_grt_func_repaired.odb
} else {
  log_cmd read_db $::env(RESULTS_DIR)/5_1_grt_in.odb
}
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_again.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set ::clock_tree_built 1
log_cmd read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "GRT AGAIN START"
report_worst_slack -max
report_worst_slack -min

source $::env(RBD_FLOW)/rbd_top/grt_post.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

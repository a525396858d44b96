source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RBD_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The func round repairs slew, setup and hold, and the shift round hold alone. The incremental
# global router stays off: running during setup repair, it stopped the first top ECO with
# GRT-0703, and eco_route.tcl finds the changed nets by comparison instead.
set mode $::env(RBD_ECO_MODE)
if {$mode ni {func shift}} {
  error "RBD_ECO_MODE is $mode, not func or shift"
}
set block [ord::get_db_block]

# FILLERS
# Fillers leave no room for new or larger cells; eco_route.tcl places them again.
remove_fillers

# RING CLOCK MUX COPIES
# A copy of the ring clock mux that the tree builder made while the mux input was off has no
# core_clk input (run rbd_top_third_route), so it takes the net of the original's input.
set mux [$block findInst u_spine.u_clock_mux.u_mux]
if {$mux eq "NULL"} {
  error "no ring clock mux"
}
set mux_root [[$mux findITerm A1] getNet]
foreach inst [$block getInsts] {
  if {![string match *u_clock_mux.u_mux [$inst getName]]} continue
  set copy_pin [$inst findITerm A1]
  if {[$copy_pin getNet] eq "NULL"} {
    puts "ECO: ring clock mux copy [$inst getName] takes [$mux_root getName] on A1"
    $copy_pin connect $mux_root
  }
}

# Masters before the edits, so that only new and resized cells move at legalization.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS
# Every net is first estimated from placement, and the routed source's extraction then
# replaces the estimate on each net that it names. The extraction rules have one corner, so
# both corners read it. A net that the func stage changed keeps its old extraction in the
# shift stage, which repairs hold on other paths.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RBD_ECO_SOURCE)/6_final.spef
}

# CONSTRAINTS
# The sign-off constraints of the mode, read once the tree has its parasitics, since port
# delays count from the mean register arrival.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]

puts "ECO $mode START"
report_worst_slack -max
report_worst_slack -min
report_tns

if {$mode eq "func"} {
  # SLEW AND CAPACITANCE
  repair_design -slew_margin 3 -verbose

  # SETUP
  # Sizing, threshold swaps and buffering; no gate cloning and no buffer removal, so that the
  # netlist keeps every register and every net that the routed source has.
  repair_timing -setup -setup_margin 10 -repair_tns $::env(RBD_ECO_TNS_PERCENT) \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -max_passes $::env(RBD_REPAIR_PASSES) -verbose
}

# TEST MODE NET
# Every mode holds test_mode by case analysis, so no repair buffers its net, which runs from
# the south edge to the four slices and both copies of the ring clock mux (1,053 ps of slew at
# SS, run rbd_top_third_route). A strong buffer beside the port drives it instead.
if {[llength [get_cells -quiet eco_test_mode_buffer*]] == 0} {
  set port_box [[$block findBTerm test_mode] getBBox]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets test_mode] \
    -location [list [expr {[$port_box xMin] / 1000.0}] 3.0] \
    -buffer_name eco_test_mode_buffer -net_name eco_test_mode_net
}

# SCAN ENABLE NET
# Func and bist hold scan_en at 0 and shift holds it at 1, so no repair here sees its tree, and
# scan enable pins reached 573 ps of slew at SS (run rbd_top_third_route). Its nets are
# repaired with the case analysis lifted for the two calls.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 3 -verbose
repair_design -slew_margin 3 -verbose
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# CLOCK SLEW
# A register hung on an upper level of a gated tree, at the far end of its wire, saw 71.9 ps
# of clock slew at TT against 60 ps (82 ps at SS, run rbd_top_third_route). Each clock pin
# over the SS bound gets a buffer of its own beside it, which adds about 15 ps of latency.
set clock_pins_buffered 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $::env(RBD_ECO_CLOCK_SLEW)} continue
  set cell [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $cell ref_name]]} continue
  set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $cell] _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name eco_clock_$name \
    -net_name eco_clock_net_$name
  incr clock_pins_buffered
}
puts "ECO $mode: $clock_pins_buffered clock pins buffered for slew"

# HOLD
# In func this covers the functional and the scan-input paths of one clock; in shift it covers
# the paths between the core and ring registers, which both run on core_clk there.
repair_timing -hold -hold_margin $::env(RBD_ECO_HOLD_MARGIN) -verbose

# LEGALIZE
# Only new and resized cells may move, so every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr new_cells
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO $mode: $new_cells cells new, $resized resized"

puts "ECO $mode END"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RBD_ECO_OUTPUT)

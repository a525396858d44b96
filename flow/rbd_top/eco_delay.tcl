# TOP ECO: SLEW, SETUP SIZING AND HOLD DELAY ON THE ROUTED TOP
# The route gate's sessions read the routed top one mode and corner a session, with the
# sign-off SDC and the final report's extraction (route_gate.tcl, RBD_HOLD_LIST), and list
# every endpoint under the margin. This stage repairs slew, with RBD_ECO_SETUP = 1 mends
# setup by sizing alone, and puts delay buffers in front of the listed endpoints, within
# their setup slack (hold_delay.tcl). The earlier ECO (eco_repair.tcl, run rbd_top_eco)
# repaired hold with repair_timing under one mode's constraints at a time: its 2,449 buffers
# broke the other mode (scan_out[17] at -159.0 ps in func) and took 66,586 nets into the
# reroute. Only new and resized cells move here, and eco_route.tcl reroutes the nets that
# changed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RBD_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(RBD_FLOW)/rbd_top/hold_delay.tcl
set block [ord::get_db_block]

# The global router's callbacks follow every swapped master and new pin (a first run stopped
# in GlobalRouter::addDirtyNet with none started), so its incremental mode is started here;
# eco_route.tcl reroutes in a session of its own.
global_route -start_incremental
# Fillers leave no room for new cells; eco_route.tcl places them again.
remove_fillers
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS AND CONSTRAINTS
# New nets are estimated from placement; every other net keeps the final report's
# extraction, which both corners read (the extraction rules have one corner). The func
# constraints are read once the tree has its parasitics.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RBD_ECO_SOURCE)/6_final.spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
log_cmd read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
puts "ECO DELAY START"
report_worst_slack -max
report_worst_slack -min

# SLEW AND SETUP
# The routed wires' extraction left 67 pins over Liberty's 320 ps at SS in run
# rbd_top_fifth_route's base layout (438 ps at worst), which the global route's estimate had
# kept under. The slew repair runs first: after resizing, it stopped on a resized cell's net
# whose global route no longer reached its pin (RSZ-0074), also once those nets had been
# routed again. Setup is then mended by sizing and threshold swaps only: rebuffering on a
# routed database stopped on nets whose incremental routes it could not rebuild (RSZ-0074,
# slice ECO), and pin swaps are left out.
set lists [rbd_hold_lists_read [split $::env(RBD_HOLD_LISTS)]]

# CLOCK
# In the second round (RBD_ECO_CLOCK = 1) the late branches of core_clk are made faster and
# register clock pins over the slew bound get a buffer each (clock_eco.tcl). The hold lists
# were read before this change, so their slacks move by what this session reads them to
# move, and endpoints that the change brings under the hold target join them.
if {[env_var_equals RBD_ECO_CLOCK 1]} {
  source $::env(RBD_FLOW)/rbd_top/clock_eco.tcl
  set hold_before [rbd_hold_session $lists]
  rbd_clock_speed_late $::env(RBD_ECO_CLOCK_LATE_PS)
  # The swaps leave the parasitics of the swapped cells' nets marked stale, and repair_design
  # then stopped on EST-0104 (inconsistent parasitics state); the clock nets keep their wires,
  # so the extraction is read again over a new estimate.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RBD_ECO_SOURCE)/6_final.spef
  }
  puts "ECO CLOCK END"
  report_worst_slack -max
  report_worst_slack -min
}

# With RBD_ECO_REPAIR = 0 the round repairs nothing and only moves cells (below).
set repair [expr {![env_var_equals RBD_ECO_REPAIR 0]}]
if {$repair} {
  # With RBD_ECO_SLEW = 0 the slew repair is left out: its resized and new cells need new
  # wires, and with every other net's wires kept, those of clock nets over them too.
  if {![env_var_equals RBD_ECO_SLEW 0]} {
    repair_design -slew_margin 10 -verbose
  }
  # Inserting a buffer before repair_design stopped on EST-0104 (inconsistent parasitics state)
  # with the extraction read over the placement estimate; repair_design leaves the state whole.
  if {[env_var_equals RBD_ECO_CLOCK 1]} {
    rbd_clock_slew_split $::env(RBD_ECO_CLOCK_SLEW_PS) BUFx4f_ASAP7_75t_SL eco_clock
  }
  # RBD_ECO_SETUP_SEQUENCE names the setup moves; vt_swap alone keeps every cell's
  # footprint, pins and place, so that setup is mended without a new wire.
  if {[env_var_equals RBD_ECO_SETUP 1] && [env_var_exists_and_non_empty RBD_ECO_SETUP_SEQUENCE]} {
    repair_timing -setup -setup_margin $::env(RBD_ECO_SETUP_MARGIN) -skip_last_gasp \
      -sequence $::env(RBD_ECO_SETUP_SEQUENCE) -verbose
  } elseif {[env_var_equals RBD_ECO_SETUP 1]} {
    repair_timing -setup -setup_margin $::env(RBD_ECO_SETUP_MARGIN) -skip_last_gasp \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  }

  # HOLD
  if {[env_var_equals RBD_ECO_CLOCK 1]} {
    set lists [rbd_hold_lists_shift $lists $hold_before $::env(RBD_HOLD_TARGET_PS)]
  }
  rbd_hold_delay_insert $lists $::env(RBD_HOLD_TARGET_PS) eco_hold
  rbd_legalize_new $names_before
  # With RBD_HOLD_PASSES = 2 the session reads hold again with the first pass's buffers in
  # place (placement estimates on their nets) and puts more in front of every func endpoint
  # still under the target: the first pass's branch buffers leave other fast paths to the
  # same endpoint (round 5's first delay stage: spill queue stored[133] from -14.5 to
  # -13.3 ps at FF in a fresh session on its database).
  if {[env_var_equals RBD_HOLD_PASSES 2]} {
    puts "ECO HOLD PASS 2"
    report_worst_slack -min
    rbd_hold_delay_insert [rbd_hold_lists_session $::env(RBD_HOLD_TARGET_PS)] \
      $::env(RBD_HOLD_TARGET_PS) eco_hold2
    rbd_legalize_new $names_before
  }
}

# CLOCK-FREE PLACES
# With RBD_ECO_CLOCK_CLEAR = 1 every new cell of this round and every cell named in
# RBD_ECO_MOVE_CELLS that a clock net's M1 or M2 wire crosses moves to the nearest free site
# clear of clock wires (rbd_clock_clear in wire_type.tcl), since the route keeps the clock
# wires and the detailed router left such cells shorted to them (run rbd_top_eco2).
if {[env_var_equals RBD_ECO_CLOCK_CLEAR 1]} {
  source $::env(RBD_FLOW)/rbd_top/wire_type.tcl
  set clear_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $names_before [$inst getName]]} {
      lappend clear_names [$inst getName]
    }
  }
  if {[env_var_exists_and_non_empty RBD_ECO_MOVE_CELLS]} {
    lappend clear_names {*}$::env(RBD_ECO_MOVE_CELLS)
  }
  set moved [rbd_clock_clear $clear_names 36 8 80]
  puts "ECO: [llength $moved] of [llength $clear_names] new or named cells moved clear of clock wires"
  check_placement -verbose
}

puts "ECO DELAY END (func, flow corners, old extraction on untouched nets)"
report_worst_slack -max
report_worst_slack -min
report_tns
# The worst path whole: round rep1's first run ended at -1,164 ps here while every path
# group's list started at +15 ps, and a later session on its database with placement
# estimates alone read -9.2 ps.
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
orfs_write_db $::env(RBD_ECO_OUTPUT)

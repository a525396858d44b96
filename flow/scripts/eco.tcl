source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RBD_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# BASELINE
# Masters, origins and pins of every cell and net before the edits, so that only what the
# edits touch is moved and rerouted.
set block [ord::get_db_block]
global_route -start_incremental
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# PORT REGISTER CLOCKS
# Scan chain ends are port registers, whose clock arrival must lie within the port skew bound
# of the mean. Those behind a bank's write-data clock gate sit one leaf level below the
# register tree's mean arrival, and more so since each bank's clock loads got a buffer of
# their own in the tree stage (run rbd_slice_bank_clocks: bank 2's input_data[12], at
# scan_in[7], 63.7 ps over the mean at SS against 45.5 ps). Each such register is hung one
# level up, on its leaf buffer's input net, which removes one buffer delay. The chain ends are
# found from the scan ports through their port buffers.
proc eco_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
proc eco_chain_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[eco_is_buffer $inst] && $depth < 6} {
      lappend sinks {*}[eco_chain_sinks [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
proc eco_chain_source {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[eco_is_buffer $inst] && $depth < 6} {
    return [eco_chain_source [[$inst findITerm A] getNet] [expr {$depth + 1}]]
  }
  return [list $inst]
}
set chain_ends {}
foreach term [$block getBTerms] {
  if {[string match {scan_in*} [$term getName]]} {
    lappend chain_ends {*}[eco_chain_sinks [$term getNet] 0]
  } elseif {[string match {scan_out*} [$term getName]]} {
    lappend chain_ends {*}[eco_chain_source [$term getNet] 0]
  }
}
if {[llength $chain_ends] != 2 * $::env(RBD_SCAN_CHAINS)} {
  error "found [llength $chain_ends] scan chain ends, expected [expr {2 * $::env(RBD_SCAN_CHAINS)}]"
}
foreach inst $chain_ends {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set leaf_net [$clock_pin getNet]
  if {![string match {*input_data_clk} [$leaf_net getName]]} continue
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  if {![eco_is_buffer $leaf_buffer]} continue
  set parent_net [[$leaf_buffer findITerm A] getNet]
  puts "ECO: [$inst getName] moves from [$leaf_net getName] to [$parent_net getName]"
  $clock_pin disconnect
  $clock_pin connect $parent_net
  # A register far from the parent net's driver takes that net's long wire on its clock
  # pin: bank 2's input_data[12], 62 um from it, saw 65.1 ps of clock slew at TT against
  # 60 ps (run rbd_slice_bank_clocks, second round). A BUFx4 of its own beside it, tried in
  # the third round, cured the slew but came 28 ps later than the wire (65.1 ps of port skew
  # at SS), so the parent net's driver is made a BUFx24 instead, which a trial on that
  # database estimated at 57 ps of slew at SS, against 68, and 5 ps earlier.
  set driver [[$parent_net getFirstOutput] getInst]
  set driver_location [$driver getLocation]
  set location [$inst getLocation]
  set distance [expr {abs([lindex $location 0] - [lindex $driver_location 0]) +
    abs([lindex $location 1] - [lindex $driver_location 1])}]
  if {$distance > 30 * [$block getDbUnitsPerMicron] &&
      [[$driver getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
    puts "ECO: [$inst getName] is [ord::dbu_to_microns $distance] um from [$driver getName], which becomes a BUFx24"
    $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  }
}

# PARASITICS
# The resizer estimates the nets that it changes from placement, and every other net keeps
# its extracted parasitics. The extraction rules have one corner, so both corners read it.
# Placement estimates read about 30 ps of setup better than extraction here, hence the
# setup margin below. The estimate must come after the clock edits above, or the resizer
# stops on the nets that they left unestimated (EST-0104), so the moved clock nets keep their
# old extraction until the final report.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RBD_ECO_SOURCE)/6_final.spef
}

# Port delays count from the mean register arrival, so the constraints are read once the
# tree has its parasitics.
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]

puts "ECO START"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# SLEW
repair_design -slew_margin 3 -verbose

# SHIFT HOLD
# Shift hold is read in sessions of their own, one a corner, on the routed slice
# (eco_shift_list.tcl), since the SDC's reference-pin port delays cannot be read twice in one
# session. Each endpoint listed under 2 ps gets delay buffers in front of it, about 10 ps each
# at FF, here ahead of the func repairs, which then see them. Run rbd_slice_outline ended
# with scan_out[8] at -15.0 ps in shift at FF, which no func repair sees.
set shift_margin_ps 10
set shift_step_ps 10
# Endpoints listed with less than 2 ps are mended too: the round's own repairs and routes moved
# u_intake.u_skid.spare[239]'s D from +0.2 ps in the list to -0.004 ps at sign-off (shift, FF,
# run rbd_slice_port_drivers, first ECO round).
set shift_listed_ps 2
set shift_endpoints [dict create]
foreach list_file [split $::env(RBD_SHIFT_LISTS)] {
  set stream [open $list_file]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line name slack
    if {![dict exists $shift_endpoints $name] || $slack < [dict get $shift_endpoints $name]} {
      dict set shift_endpoints $name $slack
    }
  }
  close $stream
}
set shift_buffers 0
dict for {name slack} $shift_endpoints {
  if {$slack >= $shift_listed_ps} continue
  set steps [expr {int(ceil(($shift_margin_ps - $slack) / $shift_step_ps))}]
  set port [get_ports -quiet $name]
  for {set step 0} {$step < $steps} {incr step} {
    set tag eco_shift_hold_[string map {[ _ ] _ / _ . _ \$ _} $name]_$step
    if {[llength $port]} {
      set term [$block findBTerm $name]
      set box [$term getBBox]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$term getNet] getName]] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $tag -net_name ${tag}_net
    } else {
      set pin [get_pins $name]
      # The database name keeps the escapes of bracketed names, so the cell is mapped, not named.
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $tag -net_name ${tag}_net
    }
    incr shift_buffers
  }
  puts "ECO: shift hold $name at $slack ps gets $steps delay buffers"
}
estimate_parasitics -placement
puts "ECO: $shift_buffers shift hold buffers"

# SETUP AND HOLD
# Setup is mended by sizing alone. Rebuffering on the routed database stopped on nets whose
# incremental routes it could not rebuild (RSZ-0074).
repair_timing -setup -setup_margin 25 -skip_last_gasp -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 10 -verbose

# LEGALIZE
# Only new and resized cells may move, so every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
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

# CHANGED NETS
# A net is rerouted when its pins changed or when one of its cells is new, resized or moved.
set touched_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set touched_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $touched_cells] cells new, resized or moved; wires of $rerouted nets removed"

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# NEIGHBOURS
# The router's pin access covers only the nets that it routes. When it later rips up an
# untouched net beside a new cell, it stops on a pin without access point (DRT-1231), so the
# signal nets of every cell within 3 um of a touched cell are rerouted as well. Clock nets
# keep their wires, since the tree's latencies are what the port skew rests on.
set halo [expr {3 * [$block getDbUnitsPerMicron]}]
set areas {}
foreach name [dict keys $touched_cells] {
  set box [[$block findInst $name] getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x_high < $x0 || $x_low > $x1 || $y_high < $y0 || $y_low > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr neighbour_nets [destroy_wire $net]
      }
    }
    break
  }
}
puts "ECO: wires of $neighbour_nets neighbouring nets removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# A pin that still has no access point is named in the router's log. Its net is rerouted
# too, and the router runs again, at most twice more.
for {set attempt 1} {1} {incr attempt} {
  set route_log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt > 2} {
    error "detailed route failed: $message"
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set cleared 0
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr cleared [destroy_wire [$iterm getNet]]
    }
  }
  if {$cleared == 0} {
    error "detailed route stopped on DRT-1231, and no named pin's net could be cleared"
  }
  puts "ECO: wires of $cleared nets with pins without access point removed, route again"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

puts "ECO END"
report_worst_slack -max
report_worst_slack -min
# The shift endpoints are read again in func, which the delay buffers must not break.
foreach name [dict keys $shift_endpoints] {
  report_checks -path_delay max -to [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}] -format end
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

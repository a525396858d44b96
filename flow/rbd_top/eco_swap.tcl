# TOP ECO WITHOUT A ROUTE: THRESHOLD-VOLTAGE SWAPS ON THE ROUTED TOP
# Every change of this stage swaps a cell for the same cell at another threshold voltage. The
# kit's R, L and SL cells share one footprint and one set of pin shapes (their LEF differs in
# nothing but the name), so no pin moves, every wire stays as routed, and the stage writes
# the fill database that the final report extracts and reads. Rounds 1 to 5 lost part of
# what they had sized to the route that followed them (run records rbd_top_eco_route to
# rbd_top_eco5); here the extraction after the stage is the one before it, net by net, and
# only the cells' own delays and pin loads change.
#
# In the func mode at the flow's two corners, on the source layout's extraction:
#  - setup: the cells on the worst path to each endpoint under the margin whose own setup
#    slack is under it too go one step faster (L to SL, R to L), as round 5's repair_timing
#    did with its threshold-swap move;
#  - slew: the driver of every pin over Liberty's limit goes one step faster (R to L, L to
#    SL), since the routed wires' load is what made the slew (RBD_SWAP_SLEW = 1);
#  - hold: on the worst hold path of every endpoint under RBD_HOLD_TARGET_PS at either
#    corner, the cell nearest the endpoint whose own worst setup slack keeps
#    RBD_SWAP_SETUP_KEEP_PS after the step goes one step slower (SL to L, L to R), for
#    RBD_SWAP_HOLD_PASSES passes (RBD_SWAP_HOLD = 1).
# The final report's sessions and the route gate's read the result in every mode afterwards.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RBD_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
# Cells that a hold trial kept slower (RBD_SWAP_TRIAL_FREEZE, below).
set ::rbd_trial_kept [dict create]

# The global router's callbacks follow every swapped master (eco_delay.tcl), so its
# incremental mode is started. repair_timing is not called: in this mode its threshold swaps
# took the wires off 1,295 nets in round 6's first stage (ODB-0232 from the routed-design
# check below; the same on the slice's layout), and without it repair_timing stopped on a
# segmentation fault. replace_cell keeps every wire (the slice trial's 986 hold swaps).
global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS AND CONSTRAINTS
# Every net keeps the source layout's extraction, which both corners read. A swap marks its
# nets' parasitics stale, so the extraction is read again over a fresh estimate after each
# step (EST-0104 otherwise, eco_delay.tcl).
proc rbd_swap_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RBD_ECO_SOURCE)/6_final.spef
  }
}
rbd_swap_parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
log_cmd read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
puts "ECO SWAP START"
report_worst_slack -max
report_worst_slack -min

# The same cell one threshold step faster (+1) or slower (-1), or "" where there is none or
# the flow does not use it.
proc rbd_vt_step {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  # A pattern that the cell's own master matches too (SDF*, ICG*) keeps new cells of that
  # family out of the flow's repairs, not the family's other thresholds: a scan flop stays a
  # scan flop. A pattern that only the new master matches forbids it.
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name] && ![string match $pattern $master]} {
        return ""
      }
    }
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# Swaps a cell (timer instance) to $master; the footprint is checked, so that no swap can
# move a pin.
proc rbd_vt_swap {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "no master $master"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$master does not keep the footprint of [$old getName]"
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# PORT REGISTER SKEW
# signoff's clocks check holds every register on a port path within 5% of the period of the
# mean clock arrival of such registers, at every corner. On round 4's layout 112 of the 131
# registers beyond it at SS were the spill port's registers, late (+50 to +70 ps), under 20
# clock leaf buffers of the spine's tree (BUFx12 at L), and the early ones sat under 9
# others (run rbd_top_eco4, signoff's timing report read against the netlist). With
# RBD_SWAP_SKEW = 1 the port registers are taken from the timer (the endpoints of paths from
# input ports and the launch registers of paths to output ports, clocked by core_clk), and
# each leaf buffer whose port registers lie on average more than half the bound from the
# mean goes one step faster (late) or slower (early), for at most three passes while the
# spread shrinks. Non-port registers under those leaves move with them; the setup and hold
# steps below read the result.
proc rbd_port_registers {clock_name} {
  set pins [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $end]]]} continue
    set cell [get_cells -of_objects $end]
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} continue
    set cell [get_cells -of_objects $start]
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set result {}
  dict for {name pin} $pins {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_name} {
        lappend result $pin
        break
      }
    }
  }
  return $result
}
# Arrival (ps, the slow corner's latest) of each pin, their mean and the worst distance.
proc rbd_port_spread {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0.0
  foreach arrival $arrivals {
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  return [list $arrivals $mean $worst]
}
if {[env_var_equals RBD_SWAP_SKEW 1]} {
  set bound $::env(RBD_SWAP_SKEW_BOUND_PS)
  set port_pins [rbd_port_registers core_clk]
  if {[llength $port_pins] == 0} {
    error "ECO SWAP SKEW: no port registers on core_clk"
  }
  lassign [rbd_port_spread $port_pins] arrivals mean worst
  puts [format "ECO SWAP SKEW start: %d port registers, mean %.1f ps, worst %.1f ps from it" \
    [llength $port_pins] $mean $worst]
  for {set pass 1} {$pass <= 3} {incr pass} {
    # Port registers by the cell that drives their clock pin.
    set leaves [dict create]
    foreach pin $port_pins arrival $arrivals {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [expr {$arrival - $mean}]
      }
    }
    set swaps {}
    dict for {leaf offsets} $leaves {
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {abs($offset) <= $bound / 2.0} continue
      set cell [get_cells $leaf]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set step [expr {$offset > 0 ? 1 : -1}]
      set other [rbd_vt_step $master $step]
      if {$other eq ""} {
        puts [format "ECO SWAP SKEW %s: %d port registers %+.1f ps from the mean, %s has no step %+d" \
          $leaf [llength $offsets] $offset $master $step]
        continue
      }
      lappend swaps [list $cell $master $other $offset [llength $offsets]]
    }
    if {![llength $swaps]} break
    foreach swap $swaps {
      lassign $swap cell master other offset count
      rbd_vt_swap $cell $other
    }
    rbd_swap_parasitics
    lassign [rbd_port_spread $port_pins] new_arrivals new_mean new_worst
    if {$new_worst >= $worst} {
      # The pass made the spread no smaller: it is undone and the passes end.
      foreach swap $swaps {
        lassign $swap cell master other offset count
        rbd_vt_swap $cell $master
      }
      rbd_swap_parasitics
      puts [format "ECO SWAP SKEW pass %d: %d leaf buffers swapped gave %.1f ps against %.1f ps, undone" \
        $pass [llength $swaps] $new_worst $worst]
      break
    }
    foreach swap $swaps {
      lassign $swap cell master other offset count
      puts [format "ECO SWAP SKEW pass %d: %s (%d port registers, %+.1f ps) %s to %s" \
        $pass [get_full_name $cell] $count $offset $master $other]
    }
    set arrivals $new_arrivals
    set mean $new_mean
    set worst $new_worst
    puts [format "ECO SWAP SKEW pass %d: mean %.1f ps, worst %.1f ps from it" $pass $mean $worst]
  }
  report_worst_slack -max
  report_worst_slack -min
}

# PORT REGISTER SKEW IN THE CLOCK TREE
# signoff's clocks check measures each port register against the mean clock arrival of all
# the clock's registers (the reference pin that the SDC's port budgets count from), not the
# mean of the port registers alone, which the leaf step above used. On round 9's layout at
# SS (run rbd_top_eco9, signoff's timing report) that mean was 576.6 ps; 103 port registers
# were late by up to +55.8 ps, all but a few of them under the two subtrees clkbuf_6_16__f and
# clkbuf_6_17__f of the spine's root, whose leaf buffers were SL already, and 9 were early
# by down to -59.9 ps under five leaves at R. With RBD_SWAP_SKEW_TREE = 1, each port register
# beyond RBD_SWAP_SKEW_BOUND_PS of that mean has its clock path walked from its leaf buffer
# towards the root, and the first buffer or inverter on it that has a threshold step left
# in the needed direction (faster for late, slower for early) is swapped, if no port
# register under it then comes within RBD_SWAP_SKEW_TREE_STEP_PS of the other bound. A pass
# is kept only when the sum of the port registers' excess over the bound shrinks; at most
# four passes. The other registers under a swapped buffer move with it; the setup and hold
# steps below read the result.
proc rbd_register_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set clocked 0
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_name} {
        set clocked 1
        break
      }
    }
    if {!$clocked} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "ECO SWAP SKEW TREE: no registers on $clock_name"
  }
  return [expr {$sum / $count}]
}
# The buffer or inverter that drives a clock pin's net, or "" for any other driver; with
# RBD_SWAP_SKEW_TREE_GATES = 1 a clock gate (ICG) too.
proc rbd_clock_buffer_driving {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set view [$cell liberty_cell]
    if {$view eq "NULL"} {
      return ""
    }
    if {[$view is_buffer] || [$view is_inverter]} {
      return $cell
    }
    if {[env_var_equals RBD_SWAP_SKEW_TREE_GATES 1] && [string match ICG* [$view name]]} {
      return $cell
    }
    return ""
  }
  return ""
}
# The chain of buffers and inverters (and clock gates, through their clock input) from a
# register's clock pin towards the root.
proc rbd_clock_chain {pin} {
  set chain {}
  set cell [rbd_clock_buffer_driving $pin]
  while {$cell ne "" && [llength $chain] < 40} {
    lappend chain $cell
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    if {![llength $input]} {
      set input [lindex [get_pins -quiet -of_objects $cell -filter "direction==input"] 0]
    }
    set cell [rbd_clock_buffer_driving $input]
  }
  return $chain
}
# Offsets (ps) of the port registers from the mean: one list a register, one offset a corner
# measured; with their summed excess over the bound and the count of registers beyond it.
# RBD_SWAP_SKEW_TREE_MEASURE = latency reads each corner as signoff's clocks check does (the
# SDC's own ::clock_arrival::latencies: midway between early and late, every corner of the
# session, the mean over all the clock's registers); otherwise the slow corner's late
# arrival (round 10).
proc rbd_tree_offsets {pins bound} {
  set by_name [dict create]
  if {[env_var_equals RBD_SWAP_SKEW_TREE_MEASURE latency]} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all core_clk]} {
      error "ECO SWAP SKEW TREE: no latencies on core_clk"
    }
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} [dict get $all core_clk] {
      dict for {corner time} $corners {
        dict incr counts $corner
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time * 1e12}]
      }
      dict set by_name [get_full_name $pin] $corners
    }
    set mean [dict map {corner sum} $sums { expr {$sum / [dict get $counts $corner]} }]
  } else {
    set mean [dict create slow [rbd_register_mean core_clk]]
  }
  set offsets {}
  set excess 0.0
  set over 0
  foreach pin $pins {
    set list {}
    if {[env_var_equals RBD_SWAP_SKEW_TREE_MEASURE latency]} {
      set name [get_full_name $pin]
      if {![dict exists $by_name $name]} {
        error "ECO SWAP SKEW TREE: no latency at $name"
      }
      dict for {corner time} [dict get $by_name $name] {
        lappend list [expr {$time * 1e12 - [dict get $mean $corner]}]
      }
    } else {
      lappend list [expr {[get_property $pin arrival_max_rise] - [dict get $mean slow]}]
    }
    set beyond 0
    foreach offset $list {
      if {abs($offset) > $bound} {
        set excess [expr {$excess + abs($offset) - $bound}]
        set beyond 1
      }
    }
    incr over $beyond
    lappend offsets $list
  }
  return [list $mean $offsets $excess $over]
}
# The offset of largest size in a register's list.
proc rbd_tree_worst {list} {
  set worst 0.0
  foreach offset $list {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
if {[env_var_equals RBD_SWAP_SKEW_TREE 1]} {
  set bound $::env(RBD_SWAP_SKEW_BOUND_PS)
  set step_ps $::env(RBD_SWAP_SKEW_TREE_STEP_PS)
  set port_pins [rbd_port_registers core_clk]
  if {[llength $port_pins] == 0} {
    error "ECO SWAP SKEW TREE: no port registers on core_clk"
  }
  # Each port register's chain, and the port registers under each buffer of the chains.
  set chains {}
  set under [dict create]
  foreach pin $port_pins {
    set chain [rbd_clock_chain $pin]
    lappend chains $chain
    foreach cell $chain {
      dict lappend under [get_full_name $cell] $pin
    }
  }
  # With RBD_SWAP_SKEW_TREE_MAX_SINKS set, a buffer above more of the clock's registers than
  # that is left alone, and so is every one above it: round 11's first attempt, to 43 ps,
  # swapped a level-1 buffer of the spine's tree above 297 port registers and half the
  # spine, and setup fell to -16.2 ps with hold at -16.3 ps in the same session.
  set sinks [dict create]
  if {[env_var_exists_and_non_empty RBD_SWAP_SKEW_TREE_MAX_SINKS]} {
    foreach pin [all_registers -clock_pins] {
      foreach cell [rbd_clock_chain $pin] {
        dict incr sinks [get_full_name $cell]
      }
    }
  }
  lassign [rbd_tree_offsets $port_pins $bound] mean offsets excess over
  puts [format "ECO SWAP SKEW TREE start: %d port registers, register mean %s ps, %d beyond %.2f ps, excess %.1f ps" \
    [llength $port_pins] [dict map {corner value} $mean { format %.1f $value }] $over $bound $excess]
  for {set pass 1} {$pass <= 4 && $over > 0} {incr pass} {
    set offset_of [dict create]
    foreach pin $port_pins list $offsets {
      dict set offset_of [get_full_name $pin] $list
    }
    set picks [dict create]
    foreach pin $port_pins list $offsets chain $chains {
      set offset [rbd_tree_worst $list]
      if {abs($offset) <= $bound} continue
      set step [expr {$offset > 0 ? 1 : -1}]
      foreach cell $chain {
        set name [get_full_name $cell]
        if {[dict size $sinks] && [dict get $sinks $name] > $::env(RBD_SWAP_SKEW_TREE_MAX_SINKS)} break
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        set other [rbd_vt_step $master $step]
        if {$other eq ""} continue
        # No port register under the buffer may come near the other bound at any corner.
        set safe 1
        foreach below [dict get $under $name] {
          foreach below_offset [dict get $offset_of [get_full_name $below]] {
            if {($step > 0 && $below_offset - $step_ps < -$bound) ||
                ($step < 0 && $below_offset + $step_ps > $bound)} {
              set safe 0
            }
          }
        }
        if {!$safe} continue
        dict set picks $name [list $cell $master $other $step]
        break
      }
    }
    if {![dict size $picks]} {
      puts "ECO SWAP SKEW TREE pass $pass: no buffer left to swap"
      break
    }
    dict for {name pick} $picks {
      lassign $pick cell master other step
      rbd_vt_swap $cell $other
    }
    rbd_swap_parasitics
    lassign [rbd_tree_offsets $port_pins $bound] new_mean new_offsets new_excess new_over
    if {$new_excess >= $excess} {
      dict for {name pick} $picks {
        lassign $pick cell master other step
        rbd_vt_swap $cell $master
      }
      rbd_swap_parasitics
      puts [format "ECO SWAP SKEW TREE pass %d: %d buffers swapped gave excess %.1f ps against %.1f ps, undone" \
        $pass [dict size $picks] $new_excess $excess]
      break
    }
    dict for {name pick} $picks {
      lassign $pick cell master other step
      puts [format "ECO SWAP SKEW TREE pass %d: %s (%d port registers under it%s) %s to %s" \
        $pass $name [llength [dict get $under $name]] \
        [expr {[dict size $sinks] ? ", [dict get $sinks $name] registers in all" : ""}] $master $other]
    }
    set mean $new_mean
    set offsets $new_offsets
    set excess $new_excess
    set over $new_over
    set worst 0.0
    foreach list $offsets {
      set worst [expr {max($worst, abs([rbd_tree_worst $list]))}]
    }
    puts [format "ECO SWAP SKEW TREE pass %d: register mean %s ps, %d beyond the bound, excess %.1f ps, worst %.1f ps" \
      $pass [dict map {corner value} $mean { format %.1f $value }] $over $excess $worst]
  }
  report_worst_slack -max
  report_worst_slack -min
}

# NAMED SWAPS
# RBD_SWAP_LIST names cells and threshold steps, "cell:step ..." (+1 faster, -1 slower, +2
# two steps), each found by a trial on the source layout and stated with its reason where
# the round is defined (flow.mk); they go in before the setup and hold steps, which read them.
if {[env_var_exists_and_non_empty RBD_SWAP_LIST]} {
  foreach item $::env(RBD_SWAP_LIST) {
    if {![regexp {^(.+):([-+]?[0-9]+)$} $item -> name steps]} {
      error "ECO SWAP LIST: cannot read $item"
    }
    # Brackets in a hierarchical name are literal, not a pattern.
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
      error "ECO SWAP LIST: no cell $name"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set other $master
    for {set i 0} {$i < abs($steps)} {incr i} {
      set other [rbd_vt_step $other [expr {$steps > 0 ? 1 : -1}]]
      if {$other eq ""} {
        error "ECO SWAP LIST: $name ($master) has no step $steps"
      }
    }
    rbd_vt_swap $cell $other
    puts "ECO SWAP LIST: $name $master to $other"
  }
  rbd_swap_parasitics
  report_worst_slack -max
  report_worst_slack -min
}

# SETUP
# repair_timing's own threshold swaps (-sequence vt_swap) need the global router's incremental
# mode, and with it they took the wires off the swapped cells' nets (above). So setup is mended
# here by the same move, made with replace_cell: on the worst path to every endpoint under
# RBD_ECO_SETUP_MARGIN ps, every cell whose output's worst setup slack is under the margin
# goes one step faster (with RBD_SWAP_SETUP_ENDPOINT = 1 the capturing cell too), pass by
# pass (RBD_SWAP_SETUP_PASSES, 4 unless set) while the worst slack improves.
proc rbd_setup_swap_pass {margin} {
  # The paths are read whole before the first swap, which frees them.
  set candidates [dict create]
  set ends 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    incr ends
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
      set cell [get_cells -of_objects $pin]
      dict set candidates [get_full_name $cell] [list $cell $pin]
    }
    # With RBD_SWAP_SETUP_ENDPOINT = 1 the capturing register or clock gate too: a faster
    # one needs less setup time.
    set end [get_property $path endpoint]
    if {[env_var_equals RBD_SWAP_SETUP_ENDPOINT 1] && ![llength [get_ports -quiet [get_full_name $end]]]} {
      set cell [get_cells -of_objects $end]
      dict set candidates [get_full_name $cell] [list $cell $end]
    }
  }
  set swapped 0
  dict for {cell_name entry} $candidates {
    lassign $entry cell pin
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isDoNotTouch]} continue
    # With RBD_SWAP_TRIAL_FREEZE = 1 a cell that a hold trial kept slower stays so.
    if {[dict exists $::rbd_trial_kept $cell_name]} continue
    set faster [rbd_vt_step [[$inst getMaster] getName] 1]
    if {$faster eq ""} continue
    rbd_vt_swap $cell $faster
    incr swapped
  }
  puts "ECO SWAP SETUP: $ends endpoints under $margin ps, $swapped cells one step faster"
  return $swapped
}
proc rbd_setup_passes {} {
  set worst [sta::worst_slack_cmd max]
  set passes [expr {[env_var_exists_and_non_empty RBD_SWAP_SETUP_PASSES] ? $::env(RBD_SWAP_SETUP_PASSES) : 4}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set swapped [rbd_setup_swap_pass $::env(RBD_ECO_SETUP_MARGIN)]
    if {$swapped == 0} break
    rbd_swap_parasitics
    set now [sta::worst_slack_cmd max]
    puts [format "ECO SWAP SETUP pass %d: worst setup %.2f ps" $pass [expr {$now * 1e12}]]
    if {$now <= $worst} break
    set worst $now
  }
  puts "ECO SWAP SETUP END"
  report_worst_slack -max
  report_worst_slack -min
}
if {[env_var_equals RBD_ECO_SETUP 1]} {
  rbd_setup_passes
}

# SLEW
# Pins over their slew limit, read from the timer's own check report: {pin slew limit}.
proc rbd_slew_violators {} {
  set text [sta::with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
  }]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend pins [list $pin $slew $limit]
    }
  }
  return [lsort -unique -index 0 $pins]
}
if {[env_var_equals RBD_SWAP_SLEW 1]} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violators [rbd_slew_violators]
    puts "ECO SWAP SLEW pass $pass: [llength $violators] pins over their limit"
    set swapped 0
    set drivers [dict create]
    foreach violator $violators {
      lassign $violator pin_name slew limit
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $pin_name]
      }
      if {![llength $pin]} {
        error "slew report names $pin_name, which the timer cannot find"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] [list $cell $pin_name]
      }
    }
    dict for {cell_name entry} $drivers {
      lassign $entry cell pin_name
      # Timer names drop the escapes that database names keep, so the cell goes through the
      # timer.
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set faster [rbd_vt_step $master 1]
      if {$faster eq ""} {
        puts "ECO SWAP SLEW $pin_name: driver $cell_name ($master) has no faster threshold"
        continue
      }
      rbd_vt_swap $cell $faster
      puts "ECO SWAP SLEW $pin_name: driver $cell_name $master to $faster"
      incr swapped
    }
    if {$swapped == 0} break
    rbd_swap_parasitics
  }
  puts "ECO SWAP SLEW END: [llength [rbd_slew_violators]] pins over their limit"
  report_worst_slack -max
  report_worst_slack -min
}

# HOLD
# One cell a path and pass: from the endpoint back, the first cell output on the data path
# (the launch register's included) whose worst setup slack is at least $keep ps.
proc rbd_hold_swap_pass {target keep} {
  set block [ord::get_db_block]
  set ends [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $target \
        -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack $corner]
      }
    }
  }
  set swapped 0
  set done [dict create]
  dict for {name entry} $ends {
    lassign $entry slack corner
    set port [get_ports -quiet $name]
    set object [expr {[llength $port] ? $port : [get_pins $name]}]
    set paths [find_timing_paths -path_delay min -to $object -corner $corner -group_path_count 1]
    if {![llength $paths]} continue
    set pins {}
    foreach point [get_property [lindex $paths 0] points] {
      lappend pins [get_property $point pin]
    }
    foreach pin [lreverse $pins] {
      if {[get_property $pin direction] ne "output"} continue
      if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $done $cell_name]} break
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isDoNotTouch]} continue
      set slower [rbd_vt_step [[$inst getMaster] getName] -1]
      if {$slower eq ""} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $keep} continue
      puts [format "ECO SWAP HOLD %s: hold %.1f ps at %s, %s %s to %s (setup %.1f ps there)" \
        $name $slack $corner $cell_name [[$inst getMaster] getName] $slower $setup]
      rbd_vt_swap $cell $slower
      dict set done $cell_name 1
      incr swapped
      break
    }
  }
  puts "ECO SWAP HOLD: [dict size $ends] endpoints under $target ps, $swapped cells one step slower"
  return $swapped
}
proc rbd_hold_passes {} {
  for {set pass 1} {$pass <= $::env(RBD_SWAP_HOLD_PASSES)} {incr pass} {
    puts "ECO SWAP HOLD pass $pass"
    set swapped [rbd_hold_swap_pass $::env(RBD_HOLD_TARGET_PS) $::env(RBD_SWAP_SETUP_KEEP_PS)]
    rbd_swap_parasitics
    report_worst_slack -max
    report_worst_slack -min
    if {$swapped == 0} break
  }
}
if {[env_var_equals RBD_SWAP_HOLD 1]} {
  rbd_hold_passes
}

# TRIAL MOVES
# With RBD_SWAP_TRIAL = 1, each endpoint still under RBD_SWAP_TRIAL_PS (0 unless set) of
# setup or hold, at most 100 of each, gets trial swaps
# of the cells around its path that the steps above leave alone, each kept only when the
# endpoint gains and neither the worst setup nor the worst hold slack of the session gets
# worse; otherwise it is swapped back. Round 7 ended with one setup endpoint whose path cells
# were all SL already (spill_request[1], -1.57 ps) and one hold endpoint fed straight from a
# slice pin through one buffer at R (return_bin[7], -4.15 ps), run rbd_top_eco7.
# For setup: the capturing cell faster, the capturing register's clock driver slower, the
# launching register's clock driver faster. For hold: the capturing cell slower, the
# capturing register's clock driver faster, the launching register's clock driver slower.
proc rbd_clock_driver {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      return [get_cells -of_objects $driver]
    }
  }
  return ""
}
proc rbd_trial_endpoint {kind name limit {room 0.0}} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set sign [expr {$kind eq "setup" ? 1 : -1}]
  set object [get_pins $name]
  set corner_args [expr {$kind eq "setup" ? {} : {-corner fast}}]
  set paths [find_timing_paths -path_delay $delay {*}$corner_args -to $object -group_path_count 1]
  if {![llength $paths]} {
    return 0
  }
  set start [get_property [lindex $paths 0] startpoint]
  set slack [get_property [lindex $paths 0] slack]
  set moves {}
  set capture [get_cells -of_objects $object]
  lappend moves [list $capture $sign]
  set capture_clock [rbd_clock_driver $capture]
  if {$capture_clock ne ""} {
    lappend moves [list $capture_clock [expr {-$sign}]]
  }
  if {![llength [get_ports -quiet [get_full_name $start]]]} {
    set launch_clock [rbd_clock_driver [get_cells -of_objects $start]]
    if {$launch_clock ne ""} {
      lappend moves [list $launch_clock $sign]
    }
  }
  set kept 0
  foreach move $moves {
    lassign $move cell step
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set master [[$inst getMaster] getName]
    set other [rbd_vt_step $master $step]
    if {$other eq ""} continue
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    rbd_vt_swap $cell $other
    rbd_swap_parasitics
    set now [get_property [lindex [find_timing_paths -path_delay $delay {*}$corner_args -to $object \
      -group_path_count 1] 0] slack]
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    if {$now > $slack && $setup_after >= min($setup_before, -$room * 1e-12) && $hold_after >= min($hold_before, 0.0) &&
        ($kind ne "setup" || $setup_after >= $setup_before) && ($kind ne "hold" || $hold_after >= $hold_before)} {
      puts [format "ECO SWAP TRIAL %s %s: %s %s to %s kept, %.2f to %.2f ps" $kind $name \
        [get_full_name $cell] $master $other $slack $now]
      if {$kind eq "hold" && [env_var_equals RBD_SWAP_TRIAL_FREEZE 1]} {
        dict set ::rbd_trial_kept [get_full_name $cell] 1
      }
      set slack $now
      incr kept
    } else {
      rbd_vt_swap $cell $master
      rbd_swap_parasitics
      puts [format "ECO SWAP TRIAL %s %s: %s %s to %s undone (%.2f ps there, worst setup %.2f, hold %.2f ps)" \
        $kind $name [get_full_name $cell] $master $other $now [expr {$setup_after * 1e12}] \
        [expr {$hold_after * 1e12}]]
    }
    if {$slack >= $limit} break
  }
  return $kept
}
proc rbd_trials {kinds room} {
  set limit [expr {[env_var_exists_and_non_empty RBD_SWAP_TRIAL_PS] ? $::env(RBD_SWAP_TRIAL_PS) : 0}]
  foreach kind $kinds {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100 \
        -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[llength [get_ports -quiet [get_full_name $end]]]} continue
      lappend ends [get_full_name $end]
    }
    foreach name $ends {
      rbd_trial_endpoint $kind $name $limit [expr {$kind eq "hold" ? $room : 0.0}]
    }
  }
  puts "ECO SWAP TRIAL END"
  report_worst_slack -max
  report_worst_slack -min
}
# With RBD_SWAP_TRIAL_SETUP_ROOM_PS set, a hold trial may leave the worst setup slack down to
# minus that room (round 8's capturing flop at R gained hold but took a path from it to
# -1.18 ps of setup, run rbd_top_eco8), and the setup and hold steps and both trials then run
# once more, the trials without room.
if {[env_var_equals RBD_SWAP_TRIAL 1]} {
  if {[env_var_exists_and_non_empty RBD_SWAP_TRIAL_SETUP_ROOM_PS]} {
    rbd_trials hold $::env(RBD_SWAP_TRIAL_SETUP_ROOM_PS)
    rbd_setup_passes
    rbd_hold_passes
  }
  rbd_trials {setup hold} 0.0
}

# A swap must have kept every cell's place and footprint.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "ECO SWAP: cell $name is new"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $before ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $after ""]} {
      error "ECO SWAP: cell $name went from $before to $after"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "ECO SWAP: cells were removed"
}
puts "ECO SWAP: $swaps cells swapped to another threshold voltage, none added, moved or resized"

# With RBD_SWAP_SKEW_REPORT = 1 the port registers' offsets at each corner of the session,
# measured as signoff's clocks check measures them, after every step.
if {[env_var_equals RBD_SWAP_SKEW_REPORT 1]} {
  set saved_measure [expr {[info exists ::env(RBD_SWAP_SKEW_TREE_MEASURE)] ? $::env(RBD_SWAP_SKEW_TREE_MEASURE) : ""}]
  set ::env(RBD_SWAP_SKEW_TREE_MEASURE) latency
  set report_pins [rbd_port_registers core_clk]
  lassign [rbd_tree_offsets $report_pins $::env(RBD_SWAP_SKEW_BOUND_PS)] report_mean report_offsets report_excess report_over
  set corner_names [dict keys $report_mean]
  foreach corner $corner_names index [lsearch -all $corner_names *] {
    set low 0.0
    set high 0.0
    set low_name ""
    set high_name ""
    foreach pin $report_pins list $report_offsets {
      set offset [lindex $list $index]
      if {$offset < $low} { set low $offset; set low_name [get_full_name $pin] }
      if {$offset > $high} { set high $offset; set high_name [get_full_name $pin] }
    }
    puts [format "ECO SWAP SKEW REPORT %s: mean %.1f ps, earliest %.1f ps (%s), latest %+.1f ps (%s)" \
      $corner [dict get $report_mean $corner] $low $low_name $high $high_name]
  }
  puts [format "ECO SWAP SKEW REPORT: %d of %d port registers beyond %.2f ps" $report_over \
    [llength $report_pins] $::env(RBD_SWAP_SKEW_BOUND_PS)]
  set ::env(RBD_SWAP_SKEW_TREE_MEASURE) $saved_measure
}

puts "ECO SWAP END (func, flow corners, source extraction on every net)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# FILL DATABASE
# The source's final database lost its pin-overlap wires ahead of extraction; they are drawn
# again for the final report's routed-design check, which takes them off once more
# (eco_route.tcl).
source $::env(RBD_FLOW)/scripts/route_post.tcl
if {![design_is_routed]} {
  error "ECO SWAP: the design is not routed"
}
check_placement
read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
puts "ECO END"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

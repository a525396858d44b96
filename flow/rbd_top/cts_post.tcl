# RING CLOCK MUX
# In shift the ring domain takes core_clk through the mux. Its input joins the spine root, so
# that in shift the ring registers sit at about the core registers' latency. The tree builder
# may copy the mux while its input is off, and every copy takes the same net.
set block [ord::get_db_block]
set spine_root [$block findNet $::rbd_spine_root_net]
foreach inst [$block getInsts] {
  if {![string match *u_clock_mux.u_mux [$inst getName]]} continue
  set pin [$inst findITerm A1]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $spine_root
  utl::info FLW 962 "ring clock mux [$inst getName] takes [$spine_root getName] on A1"
}

# SPLIT CROSSBAR GATES
# Each group of a split crossbar gate (cts_pre.tcl) was built into the register tree as free
# registers. The gate takes the net above the leaf buffer that holds most of its group, and
# the group's registers move behind it, so the gate's clock pin arrives one leaf buffer ahead
# of the free registers and its registers one gate delay after it. Leaf buffers left without
# a load go, with their nets.
set split_leaves {}
set split_taps 0
foreach group $::rbd_gate_groups {
  lassign $group gate gated pins
  set counts {}
  foreach pin $pins {
    dict incr counts [[$pin getNet] getName]
  }
  set leaf_name ""
  dict for {name count} $counts {
    if {$leaf_name eq "" || $count > [dict get $counts $leaf_name]} {
      set leaf_name $name
    }
  }
  set leaf [$block findNet $leaf_name]
  set tap $leaf
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tap [[[$driver getInst] findITerm A] getNet]
    incr split_taps
  }
  [$gate findITerm CLK] connect $tap
  foreach pin $pins {
    dict set split_leaves [[$pin getNet] getName] 1
    $pin disconnect
    $pin connect $gated
  }
}
set removed 0
foreach name [dict keys $split_leaves] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
if {[llength $::rbd_gate_groups]} {
  utl::info FLW 983 "[llength $::rbd_gate_groups] split crossbar gates hung on the tree, $split_taps of them above their group's leaf buffer; $removed clock buffers left without a load removed"
}

# TIMING SETUP
# Port delays count from the mean register arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATES
# Each spine clock gate hangs on the register tree at the buffer output whose arrival lets its
# registers, through the gate and its own tree, arrive with the free registers. The gate's own
# delay and tree are first read with the gate on the spine root.
# The tree builder may also copy a clock gate, near a far group of its registers, while the
# gate is off the clock. The copy has no clock input and no tree of its own (on the repaired
# RTL's runs, the spill queue entries' copies drove 77 registers each from one ICGx1 near the
# south edge). Each copy takes the clock, buffers of its own and a place on the register
# tree like the other gates.
set copy_nets {}
set split_gates [lmap group $::rbd_gate_groups {lindex $group 0}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $split_gates $inst] >= 0} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL" && [lsearch -exact $::rbd_gate_clock_pins $pin] < 0} {
    lappend ::rbd_gate_clock_pins $pin
    lappend copy_nets [[[$inst findITerm GCLK] getNet] getName]
    utl::info FLW 974 "clock gate [$inst getName] has no clock input and is hung with the others"
  }
}
foreach pin $::rbd_gate_clock_pins {
  $pin connect $spine_root
}
# A second run of the tree builder in this session stopped on CTS-0065 (its delay table out of
# range), so each copy's registers are split by position into groups of at most 20, each with
# a BUFx12 at its centre.
set copy_buffers 0
if {[llength $copy_nets]} {
  # The resizer needs parasitics for the nets that the hook-up above changed (EST-0104).
  estimate_parasitics -placement
}
foreach name $copy_nets {
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 19) / 20}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach load $group {
      lassign $load load_x load_y iterm
      incr x $load_x
      incr y $load_y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $group]}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name gate_copy_clock_$copy_buffers -net_name gate_copy_clock_net_$copy_buffers
    incr copy_buffers
  }
}
if {$copy_buffers} {
  utl::info FLW 975 "$copy_buffers clock buffers under [llength $copy_nets] copied clock gates"
}
estimate_parasitics -placement

proc register_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

proc gated_loads {pin} {
  set loads {}
  set frontier [list [[[$pin getInst] findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          if {[[$inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$inst findITerm Y] getNet]
          }
        } else {
          lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set frontier $next
  }
  return $loads
}

set gate_depth {}
foreach pin $::rbd_gate_clock_pins {
  set gate [[$pin getInst] getName]
  set loads [gated_loads $pin]
  dict set gate_depth $gate [expr {[register_arrival $loads] - [get_property [get_pins $gate/CLK] arrival_max_rise]}]
}

# Among the taps that arrive before a target, the one that leaves the least time short of it,
# counting 0.5 ps for each micron of wire to the pin and 15 ps for each gate that the tap
# already carries, since a gate's load slows the registers on the same tap.
proc best_tap {taps target pin {reach 120}} {
  set box [[$pin getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set micron [ord::microns_to_dbu 1.0]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$arrival > $target || $distance > $reach * $micron} continue
    set gates 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $pin && [string match ICG* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
        incr gates
      }
    }
    set cost [expr {$target - $arrival + 0.5 * $distance / $micron + 15.0 * $gates}]
    if {$best eq "" || $cost < [lindex $best end]} {
      set best [list $net $arrival $cost]
    }
  }
  return $best
}

# Two passes, since the gates' loads move the taps' arrivals a little.
for {set pass 0} {$pass < 2} {incr pass} {
  # Buffer outputs of the register tree, with their arrival and place.
  set free_registers {}
  set taps {}
  set frontier [list $spine_root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
            lappend free_registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          }
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set box [$inst getBBox]
        lappend taps [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend next $output
      }
    }
    set frontier $next
  }
  set free_mean [register_arrival $free_registers]
  utl::info FLW 966 [format "%d free registers at %.1f ps mean, %d register tree taps" [llength $free_registers] $free_mean [llength $taps]]

  foreach pin $::rbd_gate_clock_pins {
    set gate [[$pin getInst] getName]
    set target [expr {$free_mean - [dict get $gate_depth $gate]}]
    set best [best_tap $taps $target $pin]
    if {$best eq ""} {
      utl::info FLW 967 [format "%s stays on the spine root (target %.1f ps)" $gate $target]
      continue
    }
    $pin disconnect
    $pin connect [lindex $best 0]
    utl::info FLW 968 [format "%s on %s at %.1f ps, target %.1f ps, gate depth %.1f ps" $gate \
      [[lindex $best 0] getName] [lindex $best 1] $target [dict get $gate_depth $gate]]
  }
  estimate_parasitics -placement
}

# GATE TRIM
# A gate that no tap reaches in time stays early, so delay steps go in front of its clock pin
# until its registers' mean is within half a step of the free registers' mean.
set trim_steps 0
for {set round 0} {$round < 8} {incr round} {
  set free_mean [register_arrival $free_registers]
  set early {}
  foreach pin $::rbd_gate_clock_pins {
    set shortfall [expr {$free_mean - [register_arrival [gated_loads $pin]]}]
    if {$shortfall > 12.0} {
      lappend early $pin
    }
  }
  if {![llength $early]} break
  foreach pin $early {
    set inst [$pin getInst]
    set box [$inst getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_gate_delay -net_name clock_gate_delay_net
    incr trim_steps
  }
  estimate_parasitics -placement
}
utl::info FLW 972 "$trim_steps delay steps in front of early clock gates"

# RING CLOCK MUX TAP
# In shift the ring registers sit the ring tree's depth behind the mux, so the mux input takes
# the tap that puts them level with the free core registers. The depth is read through the
# ring_clk input, whose arc matches the core_clk one. The mux stands by the south edge pins,
# so its reach is longer than a gate's.
set ring_registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match u_slice* [get_full_name $cell]]} continue
  if {![regexp {^(SDF|DFF|DLL)} [get_property $cell ref_name]]} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] ring_clk] < 0} continue
  lappend ring_registers $pin
}
foreach inst [$block getInsts] {
  if {![string match *u_clock_mux.u_mux [$inst getName]]} continue
  set depth [expr {[register_arrival $ring_registers] - [get_property [get_pins [$inst getName]/B1] arrival_max_rise]}]
  set pin [$inst findITerm A1]
  set best [best_tap $taps [expr {$free_mean - $depth}] $pin 250]
  if {$best eq ""} {
    utl::info FLW 970 [format "ring clock mux %s stays on the spine root, ring tree depth %.1f ps" [$inst getName] $depth]
    continue
  }
  $pin disconnect
  $pin connect [lindex $best 0]
  utl::info FLW 969 [format "ring clock mux %s on %s at %.1f ps, ring tree depth %.1f ps" [$inst getName] \
    [[lindex $best 0] getName] [lindex $best 1] $depth]
}
estimate_parasitics -placement

# LATENCY BALANCE
# The slices' registers sit the slice view's insertion delay behind their clock pins. The
# spine root takes delay buffers until the spine's mean register arrival matches the slices'
# mean register arrival within the step of one buffer, or the slice branches take them where
# the spine is the later one.
proc spine_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_slice* [get_full_name $cell]]} continue
    if {![regexp {^(SDF|DFF|DLL)} [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] core_clk] < 0} continue
    lappend pins $pin
  }
  return $pins
}

proc balance_gap {spine_pins} {
  set slice_pins [get_pins {u_slice0/core_clk u_slice1/core_clk u_slice2/core_clk u_slice3/core_clk}]
  set slice_mean [expr {[register_arrival $slice_pins] + $::env(RBD_SLICE_INSERTION_PS)}]
  return [expr {$slice_mean - [register_arrival $spine_pins]}]
}

set spine_pins [spine_clock_pins]
set gap [balance_gap $spine_pins]
utl::info FLW 963 [format "spine %d register clock pins, slices later by %.1f ps before balancing" [llength $spine_pins] $gap]
# Each step is one small buffer ahead of the later side's first buffer, so that the long
# branch wires keep their strong drivers. The steps stop once the gap is below the
# tolerance or below half a step.
set side [expr {$gap > 0 ? "spine" : "branch"}]
set step 0.0
set delay_buffers 0
while {$delay_buffers < 40} {
  if {abs($gap) <= $::env(RBD_BALANCE_TOLERANCE_PS) || ($step > 0 && abs($gap) < $step / 2)} break
  if {($side eq "spine" && $gap < 0) || ($side eq "branch" && $gap > 0)} break
  if {$side eq "spine"} {
    set targets clock_spine_root
  } else {
    set targets {clock_branch_west clock_branch_east}
  }
  foreach target $targets {
    set box [[$block findInst $target] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $target/A] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_delay_$target -net_name clock_delay_net_$target
  }
  incr delay_buffers
  estimate_parasitics -placement
  set last $gap
  set gap [balance_gap $spine_pins]
  set step [expr {abs($last - $gap)}]
}
utl::info FLW 965 [format "%d delay steps on the %s side, slices later by %.1f ps after balancing" $delay_buffers $side $gap]

# CLOCK STRUCTURE REPORT
set ::rbd_clock_report $::env(REPORTS_DIR)/clock_structure_cts.rpt
source $::env(RBD_FLOW)/rbd_top/clock_report.tcl

# The balanced tree, before any repair, for study and for restarts of the repair.
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# TEST CONTROL NETS
# The flow holds test_mode and scan_en at 0, and repair skips a net under case analysis, so
# both nets are repaired here with the analysis lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design_helper
set_case_analysis 0 [get_ports {test_mode scan_en}]

# REPAIR
# Setup and hold in the flow's mode, then hold in shift, then a setup check in func. Setup
# repair on the tree's skew stalled near -103 ps after 1,700 iterations in about 20 minutes
# (run rbd_top_clock_trunk), so it is capped, and the global route stage repairs again.
repair_timing_helper -setup -max_iterations $::env(RBD_REPAIR_ITERATIONS)
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(RBD_FLOW)/rbd_top/shift_hold.tcl
shift_hold_repair placement
detailed_placement
func_check placement

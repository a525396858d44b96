# SRAM CLOCK PINS
# Each bank takes the leaf net of the nearest register that core_clk reaches through buffers
# alone, so that no clock gate sits in the bank's clock path.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $root
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [ungated_leaf [[$inst findITerm CLK] getNet]]} {
      set best_distance $distance
      set best [[$inst findITerm CLK] getNet]
    }
  }
  $pin connect $best
}

# PORT BUDGETS
# Port delays count from the mean register arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each bank takes the clock net of its own write-data clock gate, so that it is clocked ahead
# of the write-data registers behind that gate. Its write pins need 50 ps of hold, and on a
# register leaf they took over 7,000 hold buffers before repair gave up (RSZ-0060).
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set bank [string map {.u_sram.u_macro ""} [[$pin getInst] getName]]
  set gate [$block findInst $bank.u_input_data_gate.u_icg]
  if {$gate eq "NULL"} {
    error "no write-data clock gate for [[$pin getInst] getName]"
  }
  $pin connect [[$gate findITerm CLK] getNet]
}

# RING CLOCK MUX
# The tree builder may clone the mux while its input is off, and the clone then has no
# core_clk input, so in shift its ring registers get no clock. Every copy takes the root.
foreach entry $::clock_mux_inputs {
  lassign $entry pin root
  $pin connect $root
  foreach inst [$block getInsts] {
    if {![string match *u_clock_mux.u_mux [$inst getName]]} continue
    set copy_pin [$inst findITerm A1]
    if {[$copy_pin getNet] eq "NULL"} {
      puts "ring clock mux copy [$inst getName] takes [$root getName] on A1"
      $copy_pin connect $root
    }
  }
}

# PORT BUDGETS
# Port delays count from the mean register arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# RBD_CTS_REPAIR = hold repairs hold alone and none leaves both, for a run that is to reach
# GDS or be studied ahead of the setup repair's hours. RBD_REPAIR_PASSES caps the repair where it runs too long.
if {[info exists ::env(RBD_CTS_REPAIR)] && $::env(RBD_CTS_REPAIR) eq "none"} {
  puts "RBD_CTS_REPAIR=none: no repair after the tree"
} elseif {[info exists ::env(RBD_CTS_REPAIR)] && $::env(RBD_CTS_REPAIR) eq "hold"} {
  repair_timing_helper -hold
} elseif {[info exists ::env(RBD_REPAIR_PASSES)]} {
  repair_timing_helper -max_passes $::env(RBD_REPAIR_PASSES)
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement

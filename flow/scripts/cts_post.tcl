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
  # The tree builder can hang the read gate elsewhere, and the bank buffer below needs its
  # three loads on one net.
  set read_gate [$block findInst $bank.u_read_gate.u_icg]
  if {$read_gate eq "NULL"} {
    error "no read clock gate for [[$pin getInst] getName]"
  }
  set read_clock [$read_gate findITerm CLK]
  set leaf [$read_clock getNet]
  if {$leaf ne [$pin getNet]} {
    puts "bank clock: $bank.u_read_gate.u_icg moves from [$leaf getName] to [[$pin getNet] getName]"
    $read_clock connect [$pin getNet]
    # A delay buffer of the builder's that was left without a load goes, and so does each
    # buffer before it that drove nothing else (run rbd_slice_port_drivers: delaynet_0_core_clk
    # had carried the read gates of banks 2 and 3 alone).
    while {[llength [$leaf getITerms]] < 2 && [llength [$leaf getBTerms]] == 0} {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "net [$leaf getName] is left without a load, and its driver is not a buffer"
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      puts "bank clock: [$buffer getName] is left without a load and is removed with [$leaf getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
      set leaf $input
    }
  }
}

# BANK CLOCK BUFFERS
# Hung so, a bank pair's two macros and four bank clock gates shared one macro-tree leaf net
# from one BUFx12, across the slice's width. In run rbd_slice_outline bank 2's read clock gate
# saw 402 ps of slew at SS against the 320 ps limit, and its read registers missed the port
# skew bound by 69 ps. Each bank's macro and its write-data and read clock gates take a buffer
# of their own, placed at the middle of the three pins, so the leaf net drives two short stubs.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The resizer needs parasitics for the nets that the hook-up above changed (EST-0104).
estimate_parasitics -placement
set bank_buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set bank [string map {.u_sram.u_macro ""} [[$pin getInst] getName]]
  set loads [list $pin]
  foreach gate_name {u_input_data_gate.u_icg u_read_gate.u_icg} {
    set gate [$block findInst $bank.$gate_name]
    if {$gate eq "NULL"} {
      error "no clock gate $bank.$gate_name"
    }
    lappend loads [$gate findITerm CLK]
  }
  set x 0
  set y 0
  set load_pins {}
  foreach iterm $loads {
    lassign [pin_center $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [ord::dbu_to_microns [expr {$x / [llength $loads]}]]
  set y [ord::dbu_to_microns [expr {$y / [llength $loads]}]]
  # odb keeps the escapes of the bank's brackets, which a SPEF reader rejects in a name.
  set name [string map {\\ {} . _ [ _ ] _} $bank]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
    -buffer_name bank_clock_$name -net_name bank_clock_net_$name
  incr bank_buffers
}
puts "bank clock buffers: $bank_buffers"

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
# FANOUT
# In run rbd_slice_outline the transmit skid's 256-bit load enable left the flow on three
# BUFx24 nets of about 90 loads, and detailed routing took over 40 ps from its global-route
# slack (signoff setup -42.3 ps at SS). Nets above 32 loads are split before timing repair,
# here and, through the written constraints, at global route.
set_max_fanout 32 [current_design]
repair_design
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

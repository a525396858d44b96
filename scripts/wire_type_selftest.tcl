# Self-test of flow/rbd_top/wire_type.tcl on a routed database (RBD_ODB): every clock net is
# typed FIXED and ROUTED again and must come back with its raw wire data unchanged and its
# paths decoded as FIXED in between; then a wire written with one rectangle left out must make
# the retype stop. Prints WIRE TYPE SELFTEST PASS or FAIL.
# openroad -no_init -exit scripts/wire_type_selftest.tcl, with RBD_ODB set.
source [file dirname [info script]]/../flow/rbd_top/wire_type.tcl
read_db $::env(RBD_ODB)
set block [ord::get_db_block]
set nets 0
set faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set before [rbd_wire_raw [$net getWire]]
  rbd_wire_retype $net FIXED
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    lappend faults "[$net getName] reads [$decoder getWireType] after the retype to FIXED"
  }
  rbd_wire_retype $net ROUTED
  if {[rbd_wire_raw [$net getWire]] ne $before} {
    lappend faults "[$net getName] changed in the round trip"
  }
  incr nets
}
if {$nets == 0} {
  lappend faults "no routed clock net in $::env(RBD_ODB)"
}
# Bad input: one rectangle left out must be caught.
set caught 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set has_rect 0
  foreach entry [rbd_wire_raw [$net getWire]] {
    if {([lindex $entry 0] & 0x1F) == 14} {
      set has_rect 1
      break
    }
  }
  if {!$has_rect} continue
  set ::rbd_wire_retype_fault 1
  if {[catch {rbd_wire_retype $net FIXED} message] && [string match "*entries after the type change*" $message]} {
    set caught 1
  }
  unset ::rbd_wire_retype_fault
  puts "bad input on [$net getName]: $message"
  break
}
if {!$caught} {
  lappend faults "a wire with a rectangle left out was not caught"
}
foreach fault $faults {
  puts "FAULT $fault"
}
puts "WIRE TYPE SELFTEST [expr {[llength $faults] ? "FAIL" : "PASS"}]: $nets clock nets round-tripped"

# Figures timed from these files are estimates, since a placed level has no clock tree and
# its parasitics come from placement rather than extraction.
foreach name {RBD_ODB RBD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(RBD_ODB)]} {
  puts "FAIL cannot read $::env(RBD_ODB)"
  exit 1
}
file mkdir $::env(RBD_OUT)

source [file dirname [info script]]/../flow/scripts/kit_libs.tcl
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_db $::env(RBD_ODB)
set block [ord::get_db_block]
set level [$block getName]

# PHYSICAL CELLS
# Taps, fillers and decaps have no Liberty view and drive nothing, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RBD_OUT)/$level.v

source [file dirname [info script]]/../flow/scripts/parasitics.tcl
estimate_parasitics -placement -spef_file $::env(RBD_OUT)/$level.spef

foreach suffix {v spef} {
  if {![file exists $::env(RBD_OUT)/$level.$suffix] || [file size $::env(RBD_OUT)/$level.$suffix] == 0} {
    puts "FAIL $level.$suffix was not written"
    exit 1
  }
}
puts "DONE $::env(RBD_OUT)/$level.v and $level.spef (placement estimate)"
exit 0

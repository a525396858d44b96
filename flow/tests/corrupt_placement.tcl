read_db $::env(RBD_ODB)
set block [ord::get_db_block]

# MACRO TURNED AND OVERLAPPING
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks $inst
  }
}
set bank [lindex $banks 0]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [ord::microns_to_dbu 60] 0

# PIN ON THE WRONG EDGE
set port [$block findBTerm clu_ray_valid]
foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
  }
  set right [[$block getDieArea] xMax]
  set y [ord::microns_to_dbu 90.012]
  odb::dbBox_create $pin $layer [expr {$right - 192}] [expr {$y - 12}] $right [expr {$y + 12}]
}

# BROKEN SCAN CHAIN
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# OPEN SUPPLY
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# CUT GRID
# Without its M5 straps the VDD rails no longer reach the M6 pins.
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
    }
  }
}

write_db $::env(RBD_BAD_ODB)

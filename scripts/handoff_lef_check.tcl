foreach name {RBD_ODB RBD_LEF RBD_FACTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(RBD_ODB) $::env(RBD_LEF)] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $message"
  }
}

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

read_db $::env(RBD_ODB)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set libraries_before [[ord::get_db] getLibs]
read_lef $::env(RBD_LEF)
set master ""
foreach library [[ord::get_db] getLibs] {
  if {$library ni $libraries_before} {
    set master [$library findMaster $design]
  }
}
if {$master eq "" || $master eq "NULL"} {
  puts "FAIL $::env(RBD_LEF) has no macro $design"
  exit 1
}

# OUTLINE
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die of $design does not start at the origin: [microns $die]"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "the abstract is [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, the die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
}

# PINS
# Every port of the database must be a pin of the abstract with its direction, use and shapes.
set signal_pins 0
set supply_pins 0
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin in the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the database"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
  if {[lsort -unique $expected] ne [lsort -unique $found]} {
    fail "pin $name has shapes [lsort -unique $found] in the abstract, [lsort -unique $expected] in the database"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
  foreach shape $found {
    dict incr layers "[$bterm getSigType] [lindex $shape 0]"
  }
}
set port_count [llength [$block getBTerms]]
set pin_count [llength [$master getMTerms]]
if {$pin_count != $port_count} {
  fail "the abstract has $pin_count pins, the database $port_count ports"
}

# KEEP-OUT
# Each routing obstruction of the database must stand as a hole in its layer's obstruction,
# and the rest of the die stay covered.
set keep_out {}
foreach obstruction [$block getObstructions] {
  set hole [$obstruction getBBox]
  set layer [[$hole getTechLayer] getName]
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    if {[$box xMin] < [$hole xMax] && [$box xMax] > [$hole xMin] && [$box yMin] < [$hole yMax] && [$box yMax] > [$hole yMin]} {
      fail "the $layer obstruction [microns $box] covers the keep-out [microns $hole]"
    }
    set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
  }
  set wanted [expr {double([$die dx]) * [$die dy] - double([$hole getDX]) * [$hole getDY]}]
  if {$covered != $wanted} {
    fail "the $layer obstructions cover [expr {$covered / 1e6}] um2, the die less the keep-out [expr {$wanted / 1e6}] um2"
  }
  set keep_out [microns $hole]
}

# FACTS FOR THE GDS CHECK
set handle [open $::env(RBD_FACTS) w]
puts $handle "die [microns $die]"
if {[llength $keep_out]} {
  puts $handle "keep_out $keep_out"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set inst_master [$inst getMaster]
    set size [lmap value [list [$inst_master getWidth] [$inst_master getHeight]] { ord::dbu_to_microns $value }]
    puts $handle "block [$inst getName] [$inst_master getName] [$inst getOrient] [microns [$inst getBBox]] $size"
  }
}
close $handle

puts "abstract of $design: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, $signal_pins signal and $supply_pins supply pins"
dict for {key count} $layers {
  puts "  $key: $count shapes"
}
if {$failures} {
  puts "LEF CHECK FAILED: $failures faults"
  exit 1
}
puts "LEF CHECK PASSED: $design"

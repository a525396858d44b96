foreach name {RBD_ODB RBD_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(RBD_ODB)]} {
  puts "FAIL cannot read $::env(RBD_ODB)"
  exit 1
}
read_db $::env(RBD_ODB)
set lef $::env(RBD_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# KEEP-OUT
# Every occupied layer is covered whole, the sensor keep-out included. The chip places the
# sensors there and routes to them on M1 to M5, so the box of each routing obstruction is cut
# from its layer, and the placement blockage's box from the implant layers.
set block [ord::get_db_block]
set die [$block getDieArea]
set holes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend holes [[$box getTechLayer] getName] $box
}
foreach blockage [$block getBlockages] {
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP} {
    dict lappend holes $layer [$blockage getBBox]
  }
}
if {[dict size $holes]} {
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set cut {}
  set done {}
  set layer ""
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend cut $line
      continue
    } elseif {$in_obs && [dict exists $holes $layer]} {
      if {[llength [dict get $holes $layer]] != 1 || ![regexp {^\s*RECT\s+0\s+0\s+\S+\s+\S+\s*;} $line]} {
        puts "FAIL the $layer obstruction of the abstract is not one rectangle over the die"
        exit 1
      }
      set box [lindex [dict get $holes $layer] 0]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      set width [ord::dbu_to_microns [$die xMax]]
      set height [ord::dbu_to_microns [$die yMax]]
      lappend cut "     RECT  0 0 $x0 $height ;"
      lappend cut "     RECT  $x1 0 $width $height ;"
      lappend cut "     RECT  $x0 0 $x1 $y0 ;"
      lappend cut "     RECT  $x0 $y1 $x1 $height ;"
      puts "HANDOFF keep-out cut from $layer: $x0 $y0 $x1 $y1"
      lappend done $layer
      continue
    }
    lappend cut $line
  }
  foreach layer [dict keys $holes] {
    if {$layer ni $done} {
      puts "FAIL the abstract has no $layer obstruction to cut the keep-out from"
      exit 1
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $cut "\n"]
  close $handle
}
puts "HANDOFF [$block getName] abstract written"

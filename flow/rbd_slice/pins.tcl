# PIN SIDES
# Cluster links leave on the outer (west) edge. The spine link, ring, scan, clocks and resets
# face the spine on the east edge. Both columns stay in the middle band between the macro
# pairs, in name order so that every bus keeps its bit order.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram7_64x256]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set band_bottom [expr {$macro_height + 4.32}]
set band_top [expr {$die_top - $macro_height - 4.32}]

set outer {}
set spine {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  if {[string match {clu_*} $name]} {
    lappend outer $name
  } else {
    lappend spine $name
  }
}

# Pins are spread evenly over M4 tracks (pitch 0.048, offset 0.012), two tracks apart at least.
proc place_column {names x bottom top} {
  set count [llength $names]
  set first [expr {int(ceil(($bottom - 0.012) / 0.048))}]
  set last [expr {int(floor(($top - 0.012) / 0.048))}]
  set step [expr {($last - $first) / max($count - 1, 1)}]
  if {$step < 2} {
    utl::error FLW 931 "$count pins do not fit between $bottom and $top um"
  }
  set start [expr {$first + (($last - $first) - $step * ($count - 1)) / 2}]
  set track $start
  foreach name $names {
    set y [expr {0.012 + 0.048 * $track}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    incr track $step
  }
}

place_column [lsort -dictionary $outer] 0 $band_bottom $band_top
place_column [lsort -dictionary $spine] $die_right $band_bottom $band_top

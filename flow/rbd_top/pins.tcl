# CLUSTER PINS
# Each cluster port lies on the die edge level with its slice's pin, so that the port, its
# buffer in the strip and the slice pin sit on one straight track. Ports that no slice pin
# takes (the constant slice number in clu<n>_pkt_bin) are driven by tie cells in the spine, and
# no wire can cross a slice to reach them, so they go into the channel between the south and
# north slices.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set spare {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND} || ![regexp {^clu(\d)_} $name -> slice]} {
    continue
  }
  set slice_pin ""
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq "u_slice$slice"} {
        set slice_pin $iterm
      }
    }
  }
  set x [expr {$slice < 2 ? 0 : $die_right}]
  if {$slice_pin eq ""} {
    dict lappend spare $slice $name
    dict set spare_x $slice $x
    continue
  }
  set slice_mpin [lindex [[$slice_pin getMTerm] getMPins] 0]
  set shape [lindex [$slice_mpin getGeometry] 0]
  set box [$slice_pin getBBox]
  set layer [[$shape getTechLayer] getName]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set height [ord::dbu_to_microns [$box dy]]
  set width [ord::dbu_to_microns [$box dx]]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}
set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster rbd_slice] getHeight]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set m4_grid [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0]
set m4_offset [ord::dbu_to_microns [lindex $m4_grid 0]]
dict for {slice names} $spare {
  if {$slice % 2} {
    set target [expr {$die_height - $slice_height - 1.0}]
    set step -0.192
  } else {
    set target [expr {$slice_height + 1.0}]
    set step 0.192
  }
  set y [expr {$m4_offset + 0.048 * round(($target - $m4_offset) / 0.048)}]
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer M4 -location [list [dict get $spare_x $slice] $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# SOUTH EDGE PINS
# Spill, ring, test, clock and reset pins enter on the south edge within the spine, about 820
# of them, so they alternate between M5 and M7 and each layer's half is spread over the width.
set die [$block getDieArea]
set master [[ord::get_db] findMaster rbd_slice]
set spine_left [expr {$::env(RBD_PORT_STRIP) + [ord::dbu_to_microns [$master getWidth]] + 1.0}]
set spine_right [expr {[ord::dbu_to_microns [$die xMax]] - $::env(RBD_PORT_STRIP) - [ord::dbu_to_microns [$master getWidth]] - 1.0}]
set south {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ni {POWER GROUND} && ![string match {clu*} $name]} {
    lappend south $name
  }
}
set south [lsort -dictionary $south]
set layers {M5 {0.048 0.012} M7 {0.064 0.016}}

# The clock pins sit on the spine axis, where the clock trunk starts, on M5 tracks of their own.
set axis [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set axis_track [expr {round(($axis - 0.012) / 0.048)}]
set clock_tracks {}
foreach name {core_clk ring_clk} track [list $axis_track [expr {$axis_track + 4}]] {
  place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * $track}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  lappend clock_tracks $track
  set south [lsearch -all -inline -not -exact $south $name]
}

set halves [dict create M5 {} M7 {}]
set index 0
foreach name $south {
  dict lappend halves [expr {$index % 2 ? "M7" : "M5"}] $name
  incr index
}
dict for {layer names} $halves {
  lassign [dict get $layers $layer] pitch offset
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set first [expr {int(ceil(($spine_left - $offset) / $pitch))}]
  set last [expr {int(floor(($spine_right - $offset) / $pitch))}]
  set step [expr {($last - $first) / max([llength $names] - 1, 1)}]
  if {$step < 1} {
    utl::error FLW 941 "[llength $names] pins do not fit on $layer in the spine"
  }
  set track $first
  foreach name $names {
    if {$layer eq "M5"} {
      while {[lsearch -exact -integer $clock_tracks $track] >= 0 || [lsearch -exact -integer $clock_tracks [expr {$track - 1}]] >= 0 ||
             [lsearch -exact -integer $clock_tracks [expr {$track + 1}]] >= 0} {
        incr track
      }
    }
    if {$track > $last} {
      utl::error FLW 942 "pin $name falls off the spine on $layer"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $pitch * $track}] 0] -pin_size [list $width 0.192] -force_to_die_boundary
    incr track $step
  }
}

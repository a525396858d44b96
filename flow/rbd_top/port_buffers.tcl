# CLUSTER PORT BUFFERS
# Every cluster port gets one buffer in the port strip, level with its slice pin, so that the
# port, the buffer and the pin share one track and the top's part of the cluster budget is a
# known wire and cell. The buffers are placed here, ahead of global placement, row by row from
# the slice edge outward, and stay fixed, and the flow's port buffering and repair leave their
# nets alone.
# Inputs drive the slice's pin, whose view lumps about 15 fF of the slice's own wire into it,
# so they take a BUFx8. Outputs drive the port's 4 fF.
set block [ord::get_db_block]
set buffer_cells {INPUT BUFx8_ASAP7_75t_L OUTPUT BUFx4_ASAP7_75t_L}
set die_right [[$block getDieArea] xMax]
set strip [ord::microns_to_dbu $::env(RBD_PORT_STRIP)]

# STRIP ROWS
# Row segments that lie wholly inside a strip, and the placed cells already on them (end caps).
set strip_rows {west {} east {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $strip} {
    set side west
  } elseif {[$box xMin] >= $die_right - $strip} {
    set side east
  } else {
    continue
  }
  dict lappend strip_rows $side [list [$box yMin] [$box yMax] $row [$box xMin] [$box xMax]]
}
foreach side {west east} {
  dict set strip_rows $side [lsort -integer -index 0 [dict get $strip_rows $side]]
}
set site [[[lindex [dict get $strip_rows west] 0 2] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $strip || [$box xMin] >= $die_right - $strip} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_slot {row_left row_right used width side site} {
  # West buffers fill from the slice side (east end) westward, east ones eastward.
  if {$side eq "west"} {
    set x [expr {$row_left + (($row_right - $width - $row_left) / $site) * $site}]
    set step [expr {-$site}]
  } else {
    set x $row_left
    set step $site
  }
  while {$x >= $row_left && $x + $width <= $row_right} {
    set clear 1
    foreach span $used {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
    set x [expr {$x + $step}]
  }
  return ""
}

# INSERTION
set count 0
set port_buffers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^clu(\d)_} $name -> slice] || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set slice_pin ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_slice$slice"} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    continue
  }
  set buffer_cell [dict get $buffer_cells [$port getIoType]]
  set buffer_width [[[ord::get_db] findMaster $buffer_cell] getWidth]
  set side [expr {$slice < 2 ? "west" : "east"}]
  set rows [dict get $strip_rows $side]
  set pin_y [expr {([[$slice_pin getBBox] yMin] + [[$slice_pin getBBox] yMax]) / 2}]

  # The nearest strip row with room, searching outward from the pin's level.
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] bottom top
    set distance [expr {abs(($bottom + $top) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set place ""
  for {set offset 0} {$offset < [llength $rows] && $place eq ""} {incr offset} {
    foreach index [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
      if {$index < 0 || $index >= [llength $rows]} continue
      lassign [lindex $rows $index] bottom top row row_left row_right
      set used [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
      set x [free_slot $row_left $row_right $used $buffer_width $side $site]
      if {$x ne ""} {
        set place [list $row $x $bottom]
        break
      }
    }
  }
  if {$place eq ""} {
    utl::error FLW 951 "no room in the $side strip for the buffer of $name"
  }
  lassign $place row x row_y
  dict lappend occupied $row_y [list $x [expr {$x + $buffer_width}]]

  regsub -all {[^A-Za-z0-9_]} port_buffer_$name _ buffer_name
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set inst [lindex [lsort [lmap cell [get_cells ${buffer_name}*] {get_full_name $cell}]] end]
  set inst [$block findInst $inst]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend port_buffers $inst
  incr count
}
utl::info FLW 952 "$count cluster port buffers placed in the port strips"

# The buffers join the supplies before they are made untouchable: no later global_connect
# ties a dont_touch cell, and run rbd_top_fifth_route's sign-off grid check found the 2,092
# buffers' 4,184 supply pins on no net.
global_connect
foreach inst $port_buffers {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# Ports that no slice pin takes are driven by ties in the spine and stay unbuffered.
foreach port [$block getBTerms] {
  if {[string match {clu*} [$port getName]] && [$port getNet] ne "NULL"} {
    set_dont_touch [get_nets [[$port getNet] getName]]
  }
}

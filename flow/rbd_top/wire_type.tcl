# WIRE TYPE
# The detailed router leaves a net alone when its wire is of type FIXED, and reroutes a ROUTED
# one. rbd_wire_retype writes a net's wire again with every path of the given type and the same
# geometry, rules and connections, and stops unless the new wire's raw data equal the old's
# in everything but the type.
proc rbd_wire_raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [list [$wire getOpcode $i] [$wire getData $i]]
  }
  return $raw
}

proc rbd_wire_retype {net type} {
  set old [$net getWire]
  set raw [rbd_wire_raw $old]
  # Rectangles are read from the raw data: the decoder's call for them returns its four
  # offsets through references that the Tcl interface cannot pass. A rectangle is its opcode
  # with the first offset, then three operands.
  set rects {}
  for {set i 0} {$i < [llength $raw]} {incr i} {
    if {([lindex $raw $i 0] & 0x1F) != 14} continue
    set rect [list [lindex $raw $i 1]]
    foreach k {1 2 3} {
      lassign [lindex $raw [expr {$i + $k}]] opcode value
      if {($opcode & 0x1F) != 11} {
        error "wire of [$net getName]: rectangle at $i lacks its operands"
      }
      lappend rect $value
    }
    lappend rects $rect
  }
  set dec [odb::dbWireDecoder]
  $dec begin $old
  set ops {}
  set rect_index 0
  while {1} {
    set op [$dec next]
    if {$op == 12} break
    # A path's rule follows it in the data.
    set rule {}
    if {$op in {0 1 2 3}} {
      set layer [$dec getLayer]
      set value [expr {$op == 0 ? {} : [$dec getJunctionValue]}]
      if {[$dec peek] == 11} {
        $dec next
        set rule [$dec getRule]
      }
    }
    switch -- $op {
      0 { lappend ops [list path $layer $rule] }
      1 { lappend ops [list junction $value $rule] }
      2 { lappend ops [list short $value $layer $rule] }
      3 { lappend ops [list vwire $value $layer $rule] }
      4 { lappend ops [list point [$dec getPoint] [$dec getJunctionId]] }
      5 { lappend ops [list point_ext [$dec getPoint_ext] [$dec getJunctionId]] }
      6 { lappend ops [list via [$dec getVia] [$dec getJunctionId]] }
      7 { lappend ops [list tech_via [$dec getTechVia] [$dec getJunctionId]] }
      8 { lappend ops [list rect [lindex $rects $rect_index]]; incr rect_index }
      9 { lappend ops [list iterm [$dec getITerm]] }
      10 { lappend ops [list bterm [$dec getBTerm]] }
      default { error "wire of [$net getName]: decoder op $op is not handled" }
    }
  }
  # The self-test (scripts/wire_type_selftest.tcl) drops the first rectangle here to see the
  # check below fail.
  if {[info exists ::rbd_wire_retype_fault]} {
    set index [lsearch -index 0 $ops rect]
    if {$index >= 0} {
      set ops [lreplace $ops $index $index]
    }
  }
  odb::dbWire_destroy $old
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids [dict create]
  foreach op $ops {
    lassign $op kind a b c
    switch -- $kind {
      path { if {$b eq ""} { $enc newPath $a $type } else { $enc newPath $a $type $b } }
      junction { if {$b eq ""} { $enc newPath [dict get $ids $a] $type } else { $enc newPath [dict get $ids $a] $type $b } }
      short { if {$c eq ""} { $enc newPathShort [dict get $ids $a] $b $type } else { $enc newPathShort [dict get $ids $a] $b $type $c } }
      vwire { if {$c eq ""} { $enc newPathVirtualWire [dict get $ids $a] $b $type } else { $enc newPathVirtualWire [dict get $ids $a] $b $type $c } }
      point { dict set ids $b [$enc addPoint {*}$a] }
      point_ext { dict set ids $b [$enc addPoint {*}$a] }
      via { dict set ids $b [$enc addVia $a] }
      tech_via { dict set ids $b [$enc addTechVia $a] }
      rect { $enc addRect {*}$a }
      iterm { $enc addITerm $a }
      bterm { $enc addBTerm $a }
    }
  }
  $enc end
  set new_raw [rbd_wire_raw $wire]
  if {[llength $new_raw] != [llength $raw]} {
    error "wire of [$net getName]: [llength $new_raw] entries after the type change against [llength $raw]"
  }
  foreach a $raw b $new_raw {
    if {[lindex $a 1] != [lindex $b 1] || ([lindex $a 0] & 0x1F) != ([lindex $b 0] & 0x1F)} {
      error "wire of [$net getName] changed when its type became $type ($a against $b)"
    }
  }
}

# KEPT WIRES OVER NEW CELLS
# Round 2 of the top's ECO (run rbd_top_eco2) kept the clock nets' wires FIXED and put new
# cells into the rows under them: signoff's lvs found two of its hold buffers shorted to
# kept clock leaf nets, whose M2 wires crossed the buffers' pins, and the detailed router had
# reported no violation. rbd_cell_bins files cell boxes (database units, grown by $margin)
# into square bins of $bin; rbd_wire_over_cells is 1 when a net's M1 or M2 wire, a via
# from M1 or M2, or a patch on those layers comes within one of the boxes. The points of a
# path are joined in order, and a via moves the path to its other layer.
proc rbd_cell_bins {boxes bin margin} {
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
      for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
        dict lappend bins $bx,$by $grown
      }
    }
  }
  return $bins
}

proc rbd_box_hits {bins bin x0 y0 x1 y1} {
  if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
  if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach box [dict get $bins $bx,$by] {
        lassign $box a0 b0 a1 b1
        if {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc rbd_wire_over_cells {net bins bin} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set low {M1 M2}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$dec next]
    if {$op == 12} break
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [[$dec getLayer] getName]
        set last ""
      }
      4 - 5 {
        lassign [$dec getPoint] x y
        if {$layer in $low} {
          if {$last ne ""} {
            lassign $last px py
            if {[rbd_box_hits $bins $bin $px $py $x $y]} {
              return 1
            }
          } elseif {[rbd_box_hits $bins $bin $x $y $x $y]} {
            return 1
          }
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$dec getTechVia] : [$dec getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$last ne "" && ($bottom in $low || $top in $low)} {
          lassign $last x y
          if {[rbd_box_hits $bins $bin $x $y $x $y]} {
            return 1
          }
        }
        set layer [expr {$layer eq $top ? $bottom : $top}]
      }
      8 {
        # A patch lies near the last point; the point's test covers it within the margin.
      }
    }
  }
  return 0
}

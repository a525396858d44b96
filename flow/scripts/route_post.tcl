# ABUTTING PORTS
# A cluster port lies on its slice's pin at the die edge, so the detailed router leaves the net
# without a wire and the flow's routed-design check calls it open. Each such net gets a wire
# on the overlap of the two pin shapes, which adds no metal beyond the pins. The final stage
# takes these wires off again ahead of extraction (flow/scripts/final_pre.tcl).
proc rbd_abutting_port_wires {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    # Block pins are single rectangles, so the pin's box in die coordinates is its shape.
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach mbox [$mpin getGeometry] {
        lappend layers [$mbox getTechLayer]
      }
    }
    set ibox [$iterm getBBox]
    set overlap {}
    foreach bpin [[lindex $bterms 0] getBPins] {
      foreach bbox [$bpin getBoxes] {
        if {[$bbox getTechLayer] ni $layers} {
          continue
        }
        set x0 [expr {max([$ibox xMin], [$bbox xMin])}]
        set y0 [expr {max([$ibox yMin], [$bbox yMin])}]
        set x1 [expr {min([$ibox xMax], [$bbox xMax])}]
        set y1 [expr {min([$ibox yMax], [$bbox yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          set overlap [list [$bbox getTechLayer] $x0 $y0 $x1 $y1]
        }
      }
    }
    if {$overlap eq {}} {
      continue
    }
    lassign $overlap layer x0 y0 x1 y1
    set half [expr {[$layer getWidth] / 2}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    if {$x1 - $x0 >= $y1 - $y0} {
      set y [expr {($y0 + $y1) / 2}]
      $encoder addPoint [expr {$x0 + $half}] $y
      $encoder addPoint [expr {$x1 - $half}] $y
    } else {
      set x [expr {($x0 + $x1) / 2}]
      $encoder addPoint $x [expr {$y0 + $half}]
      $encoder addPoint $x [expr {$y1 - $half}]
    }
    $encoder end
    incr added
  }
  puts "abutting port nets given a wire on their pin overlap: $added"
  return $added
}

rbd_abutting_port_wires

# The flow writes the routed database only once every net is routed, so a run that leaves one
# net open loses its whole detailed route. The database is kept and the open nets are named
# first.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
design_is_routed -verbose

# ABUTTING PORTS
# flow/scripts/route_post.tcl gives each cluster port net that abuts its slice's pin a wire on
# the overlap of the two pin shapes, so that the flow's routed-design check passes. Extraction
# stops on that wire (ODB-0420, a die pin inside an instance pin), and the wire carries no
# parasitic, since the pins abut. So it is taken off again ahead of the final database: every
# net of one die pin and one block pin whose wire lies inside the two pins loses the wire.
proc rbd_strip_abutting_port_wires {} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      continue
    }
    # The pin-overlap wire is a single segment; the router gave these nets no wire of its own.
    set ibox [$iterm getBBox]
    set overlap 0
    foreach bpin [$bterm getBPins] {
      foreach bbox [$bpin getBoxes] {
        set dx [expr {min([$ibox xMax], [$bbox xMax]) - max([$ibox xMin], [$bbox xMin])}]
        set dy [expr {min([$ibox yMax], [$bbox yMax]) - max([$ibox yMin], [$bbox yMin])}]
        if {$dx > 0 && $dy > 0} {
          set overlap [expr {max($overlap, max($dx, $dy))}]
        }
      }
    }
    if {$overlap > 0 && [$wire count] == 1} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "abutting port nets whose pin-overlap wire was taken off: $removed"
  return $removed
}

rbd_strip_abutting_port_wires

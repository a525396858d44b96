source $::env(RBD_FLOW)/scripts/supplies.tcl

# OUTPUT DRIVERS AT THEIR PINS
# The top reads the slice through its timing view. Its clock-to-output arc is the arrival at
# the pin plus the driver's own delay table over the load outside, so the wire between the
# driver and the pin counts only with the slice's own load: outside, the driver works into
# the top's wire through that wire's resistance, which the view leaves out. scan_out[7]'s
# buffer stood 110 um from its pin, and flat timing read the top's scan_out[34] (slice 3's
# scan_out[7]) at -41.7 ps where the top through the view read at least +15.2 ps (run
# rbd_top_repairs_eco). Each output pin's driver, a buffer with the pin as its only load, is
# moved beside its pin here, so that the long wire lies ahead of it, inside the view's arcs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set far 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  set inst [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || $loads || ![string match BUF* [[$inst getMaster] getName]]} {
    utl::error FLW 990 "output [$bterm getName] is not driven by a buffer of its own"
  }
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  set far [expr {max($far, [ord::dbu_to_microns $distance])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
set worst 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set pin [$bterm getBBox]
  set box [[[$bterm getNet] getFirstOutput] getInst]
  set box [$box getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) +
    abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
  set worst [expr {max($worst, [ord::dbu_to_microns $distance])}]
}
utl::info FLW 991 [format "%d output drivers moved to their pins (farthest %.1f um away), at most %.1f um from the pin after legalization" $moved $far $worst]
estimate_parasitics -placement

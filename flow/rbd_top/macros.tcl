# SLICE PLACES
# Slices sit in the die corners inside the port-buffer strips, the east pair mirrored so that
# every spine edge faces the spine. Strips, slices and spine are whole multiples of the
# 1.728 x 8.64 um grid, so every origin is on it and the slices' pins stay on the top's tracks.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set master [[ord::get_db] findMaster rbd_slice]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set strip $::env(RBD_PORT_STRIP)
set east [expr {$die_width - $strip - $slice_width}]
set north [expr {$die_height - $slice_height}]

place_macro -macro_name u_slice0 -location [list $strip 0] -orientation R0 -exact
place_macro -macro_name u_slice1 -location [list $strip $north] -orientation R0 -exact
place_macro -macro_name u_slice2 -location [list $east 0] -orientation MY -exact
place_macro -macro_name u_slice3 -location [list $east $north] -orientation MY -exact
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  [$block findInst $name] setPlacementStatus FIRM
}

# SENSOR KEEP-OUT
# The droop detector and thermal sensor take 10 x 30 um on the spine axis, centred at 30% of
# the die height. No cells and no M1 to M5 wires go there, while M6 and M7 stay free for the
# links that pass over it.
set centre_x [expr {$die_width / 2}]
set centre_y [expr {0.3 * $die_height}]
set left [ord::microns_to_dbu [expr {$centre_x - 5}]]
set right [ord::microns_to_dbu [expr {$centre_x + 5}]]
set bottom [ord::microns_to_dbu [expr {$centre_y - 15}]]
set top [ord::microns_to_dbu [expr {$centre_y + 15}]]
odb::dbBlockage_create $block $left $bottom $right $top
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
}

# Rows under the keep-out are cut so that no tap or filler lands there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set row_left [$box xMin]
  set row_right [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($left - $row_left) / $site_width}]
  set east_start [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_right - $east_start) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left [lindex $origin 1] $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [lindex $origin 1] $orient HORIZONTAL $east_sites $site_width
  }
}

# EDGE ROWS
# The spine's lowest and highest rails would lie half outside the die, where no strap via fits.
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    odb::dbRow_destroy $row
  }
}

# BANK MACROS
# Two facing pairs, banks 0 and 1 at the south end and 2 and 3 at the north end. The western
# macro of each pair is mirrored so that both pin edges face the channel between them. Every
# macro is flush with two core edges, since rows under 14 um beside a macro get no tap.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 921 "Expected four fakeram7_64x256 banks, found [llength $banks]"
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set master [[ord::get_db] findMaster fakeram7_64x256]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

set east [expr {$core_right - $macro_width}]
set north [expr {$core_top - $macro_height}]
place_macro -macro_name [lindex $banks 0] -location [list $core_left $core_bottom] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $east $core_bottom] -orientation R0 -exact
place_macro -macro_name [lindex $banks 2] -location [list $core_left $north] -orientation MY -exact
place_macro -macro_name [lindex $banks 3] -location [list $east $north] -orientation R0 -exact

foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNEL HALOS
foreach name $banks {
  set inst [$block findInst $name]
  set halo [ord::microns_to_dbu 1.0]
  $inst setHalo $halo $halo $halo $halo 0
}

# EDGE ROWS
# With the macros flush on the die edge, the lowest and highest rails would lie half outside
# the die, where no strap via fits. Those two rows are removed, so the first rail is one row in.
set core_bottom_dbu [$core yMin]
set core_top_dbu [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $core_bottom_dbu || [$box yMax] == $core_top_dbu} {
    odb::dbRow_destroy $row
  }
}

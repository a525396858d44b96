# SLICE ABSTRACT
# The top's floorplan read the abstract of an earlier slice run, whose pin VSS has its M5
# strap ends on the south edge 0.9 um west of where the delivered slice has them (signoff
# macros, run rbd_top_fifth_route's base layout; the signal pins and obstructions agree).
# rbd_slice_abstract_take moves the four slices to the abstract of the slice views that the
# run reads and removes the old master, since a database that still held it beside the new
# one was compared on the old one (signoff macros, run rbd_top_eco_route).
proc rbd_master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list OBS [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $shapes
}

# Every master of this name that no instance uses is removed.
proc rbd_drop_unused_masters {name} {
  set block [ord::get_db_block]
  set used [dict create]
  foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName]@[[[$inst getMaster] getLib] getName] 1
  }
  set dropped 0
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master eq "NULL" || [dict exists $used $name@[$lib getName]]} continue
    odb::dbMaster_destroy $master
    incr dropped
  }
  set left 0
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster $name] ne "NULL"} {
      incr left
    }
  }
  if {$left != 1} {
    error "$left masters named $name are left in the database"
  }
  return $dropped
}

proc rbd_slice_abstract_take {lef} {
  set block [ord::get_db_block]
  set old_slice [[ord::get_db] findMaster rbd_slice]
  # A database that an earlier ECO round moved to this abstract holds its library already, and
  # reading the LEF again fails (ODB-0229, run rbd_top_eco2's first route attempt). The master
  # in use is then compared with the LEF read into a database of its own, with the kit's
  # technology LEF, and must agree with it shape for shape.
  set taken [[ord::get_db] findLib [file tail $lef]]
  if {$taken ne "NULL"} {
    set in_use [$taken findMaster rbd_slice]
    if {$in_use eq "NULL" || $in_use ne $old_slice} {
      error "library [file tail $lef] is in the database, but the slices do not use its rbd_slice"
    }
    set scratch [odb::dbDatabase_create]
    odb::read_lef $scratch $::env(TECH_LEF)
    set fresh [[odb::read_lef $scratch $lef] findMaster rbd_slice]
    set agree [expr {$fresh ne "NULL" && [rbd_master_shapes $fresh] eq [rbd_master_shapes $in_use]}]
    odb::dbDatabase_destroy $scratch
    if {!$agree} {
      error "the slices use an abstract named [file tail $lef] that differs from $lef"
    }
    puts "ECO: the slices already take the abstract of $lef"
    return
  }
  set slice_lib [odb::read_lef [ord::get_db] $lef]
  set new_slice [$slice_lib findMaster rbd_slice]
  if {$new_slice eq "NULL"} {
    error "no rbd_slice in $lef"
  }
  set old_shapes [rbd_master_shapes $old_slice]
  set new_shapes [rbd_master_shapes $new_slice]
  set differ 0
  foreach shape $old_shapes {
    if {[lsearch -exact -sorted $new_shapes $shape] < 0} {
      incr differ
    }
  }
  foreach shape $new_shapes {
    if {[lsearch -exact -sorted $old_shapes $shape] < 0} {
      incr differ
    }
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $old_slice} continue
    if {![$inst swapMaster $new_slice]} {
      error "[$inst getName] could not take the slice abstract of $lef"
    }
    incr swapped
  }
  set dropped [rbd_drop_unused_masters rbd_slice]
  puts "ECO: $swapped slices take the abstract of $lef ($differ shapes differ, $dropped old master removed)"
}

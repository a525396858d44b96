set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc config_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    error "$name is not set in $file"
  }
  return [string trim $value]
}

if {![info exists ::env(RBD_LEVEL)] || $::env(RBD_LEVEL) eq ""} {
  puts "FAIL RBD_LEVEL is not set"
  exit 1
}
set level $::env(RBD_LEVEL)
if {$level ni {rbd_slice rbd_top}} {
  puts "FAIL unknown level $level"
  exit 1
}
set config [expr {[info exists ::env(RBD_CONFIG)] ? $::env(RBD_CONFIG) : "flow/$level/config.mk"}]
set slice_config flow/rbd_slice/config.mk
set limits signoff/$level.limits.toml
set package rtl/rbd_pkg.sv
foreach path [list $config $slice_config $limits $package] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

# The top is checked on its settings alone unless a placed database is given.
set placed [expr {[info exists ::env(RBD_ODB)] && $::env(RBD_ODB) ne ""}]
if {!$placed && $level eq "rbd_slice"} {
  puts "FAIL RBD_ODB is not set"
  exit 1
}
if {$placed && ![file readable $::env(RBD_ODB)]} {
  puts "FAIL cannot read $::env(RBD_ODB)"
  exit 1
}

# OUTLINE SETTINGS
# The top is two slices, the spine and two port-buffer strips wide, and two slices and the
# 8.64 um channel high, so the slice outline fixes both with the spine and strip widths.
proc outline_of {file} {
  set area [config_value $file DIE_AREA]
  if {[llength $area] != 4 || [lrange $area 0 1] ne {0 0}} {
    error "DIE_AREA in $file is not 0 0 WIDTH HEIGHT"
  }
  if {[config_value $file CORE_AREA] ne $area} {
    error "CORE_AREA in $file differs from DIE_AREA"
  }
  return [lrange $area 2 3]
}
if {[catch {outline_of $slice_config} slice_outline] || [catch {outline_of $config} outline]} {
  puts "FAIL [expr {[info exists outline] ? $outline : $slice_outline}]"
  exit 1
}
lassign $slice_outline slice_width slice_height
if {$level eq "rbd_slice"} {
  set target_width 114.048
  set target_height 190.08
} else {
  set target_width [expr {2 * $slice_width + [config_value $config RBD_SPINE_WIDTH] + 2 * [config_value $config RBD_PORT_STRIP]}]
  set target_height [expr {2 * $slice_height + 8.64}]
}
lassign $outline width height
if {abs($width - $target_width) > 1e-6 || abs($height - $target_height) > 1e-6} {
  fail "flow outline $width x $height um, planned $target_width x $target_height"
} elseif {![on_grid $width 1.728] || ![on_grid $height 8.64]} {
  fail "flow outline $width x $height is off the 1.728 x 8.64 um grid"
} else {
  pass "flow outline $width x $height um on the 1.728 x 8.64 um grid"
}

# ROUTING LAYER SETTINGS
set handle [open $limits]
set limit_text [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"M(\d)"} $limit_text -> limit_level] ||
    ![regexp -line {^top_supply_layer\s*=\s*"M(\d)"} $limit_text -> supply_limit_level]} {
  puts "FAIL no top_layer or top_supply_layer in $limits"
  exit 1
}
set limit_layer M$limit_level
set supply_layer M$supply_limit_level
set flow_layer [config_value $config MAX_ROUTING_LAYER]
if {$flow_layer ne $limit_layer} {
  fail "flow routes up to $flow_layer, the limit is $limit_layer"
} else {
  pass "signal routing up to $flow_layer"
}
if {$level eq "rbd_slice"} {
  set pin_layers [concat [config_value $config IO_PLACER_H] [config_value $config IO_PLACER_V]]
  foreach layer $pin_layers {
    if {![regexp {^M(\d)$} $layer -> number] || $number > $limit_level} {
      fail "flow places pins on $layer, above $limit_layer"
    }
  }
}

# SCAN SETTINGS
set handle [open $package]
set package_text [read $handle]
close $handle
foreach name {SLICE_CHAINS SPINE_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $package_text -> chains($name)]} {
    puts "FAIL $name is not declared in $package"
    exit 1
  }
}
set scan_first [config_value $config RBD_SCAN_FIRST]
set scan_count [config_value $config RBD_SCAN_CHAINS]
if {$level eq "rbd_slice"} {
  set wanted [list 0 $chains(SLICE_CHAINS)]
} else {
  set wanted [list [expr {4 * $chains(SLICE_CHAINS)}] $chains(SPINE_CHAINS)]
}
if {[list $scan_first $scan_count] ne $wanted} {
  fail "flow stitches chains $scan_first up, $scan_count of them, the package wants [lindex $wanted 0] up, [lindex $wanted 1]"
} else {
  pass "flow stitches $scan_count chains from scan_in\[$scan_first\]"
}

if {!$placed} {
  if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures faults"
    exit 1
  }
  puts "FLOORPLAN CHECK PASSED (settings)"
  exit 0
}

read_db $::env(RBD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# PLACED OUTLINE
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "die origin is not at 0 0"
} elseif {abs($die_width - $width) > 1e-6 || abs($die_height - $height) > 1e-6} {
  fail "die is $die_width x $die_height um, the flow sets $width x $height"
} else {
  pass "die $die_width x $die_height um"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

# PINS
set pin_faults 0
set pin_sides {}
foreach port [$block getBTerms] {
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set allowed [expr {$supply ? $supply_level : $top_level}]
      if {[$layer getRoutingLevel] > $allowed} {
        fail "pin [$port getName] on [$layer getName], above the limit"
        incr pin_faults
      }
      if {$supply} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      dict set pin_sides [$port getName] [list $side [microns $x] [microns $y] [$layer getName]]
    }
  }
  if {!$supply && ![dict exists $pin_sides [$port getName]]} {
    fail "pin [$port getName] is not placed"
    incr pin_faults
  }
}

proc check_pins {pattern side low high layers} {
  global pin_sides
  set count 0
  set misses 0
  dict for {name place} $pin_sides {
    if {![string match $pattern $name]} {
      continue
    }
    incr count
    lassign $place where x y layer
    set along [expr {$side in {west east} ? $y : $x}]
    if {$where ne $side || $along < $low || $along > $high || $layer ni $layers} {
      incr misses
      if {$misses <= 3} {
        fail "pin $name at $where [format %.3f $along] on $layer, wanted $side $low to $high on $layers"
      }
    }
  }
  if {$count == 0} {
    fail "no pin matches $pattern"
  } elseif {$misses} {
    fail "$misses of $count pins $pattern misplaced"
  } else {
    pass "$count pins $pattern on the $side edge, $low to $high um, on $layers"
  }
}

# MACROS
proc macros_of {block name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# SCAN CHAINS
# Scan loads and ports reached from a net, through any buffers that repair put in between.
proc scan_reach {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match {scan_lockup_*} [$inst getName]])} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $loads $ports]
}

proc trace_chain {block start_net} {
  set net $start_net
  set flops {}
  for {set guard 0} {$guard < 100000} {incr guard} {
    lassign [scan_reach $net] loads ports
    if {[llength $loads] > 1} {
      fail "scan net [$net getName] feeds [llength $loads] scan inputs"
    }
    if {![llength $loads]} {
      return [list $flops $ports]
    }
    set next [lindex $loads 0]
    if {[string match SDFH* [[$next getMaster] getName]]} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      return [list $flops {}]
    }
  }
  return [list $flops {}]
}

proc check_chains {block first count other_file} {
  set lengths {}
  set traced 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in\[$index\] is not connected"
      lappend lengths 0
      continue
    }
    lassign [trace_chain $block [$port getNet]] flops end_ports
    if {"scan_out\[$index\]" ni $end_ports} {
      fail "chain $index does not end on scan_out\[$index\]"
    }
    if {[llength $flops] && [string match {*stage1*} [[lindex $flops end] getName]]} {
      fail "chain $index ends on synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths [llength $flops]
    incr traced [llength $flops]
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set unscanned 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name] && ![string match {scan_lockup_*} [$inst getName]]} {
      incr unscanned
    }
  }
  if {$traced != $total} {
    fail "chains hold $traced of $total scan flops"
  } else {
    pass "chains hold all $total scan flops"
  }
  if {$unscanned} {
    fail "$unscanned flops or latches are not scan cells"
  }
  set all $lengths
  if {$other_file ne ""} {
    if {![file readable $other_file]} {
      fail "cannot read $other_file"
    } else {
      set handle [open $other_file]
      lappend all {*}[read $handle]
      close $handle
    }
  }
  set longest [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  if {$longest > 800} {
    fail "longest chain has $longest flops, above 800"
  } elseif {$shortest < 0.9 * $longest} {
    fail "chains range from $shortest to $longest flops, more than 10% apart"
  } else {
    pass "chains of $shortest to $longest flops ([join $lengths { }])"
  }
  return $lengths
}

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "info utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {[info exists ::env(RBD_UTILIZATION_MAX)] && $utilization > $::env(RBD_UTILIZATION_MAX)} {
  fail [format "utilization %.1f%% is above %s%%" $utilization $::env(RBD_UTILIZATION_MAX)]
}

set other_chains [expr {[info exists ::env(RBD_OTHER_CHAINS)] ? $::env(RBD_OTHER_CHAINS) : ""}]

if {$level eq "rbd_slice"} {
  # BANK PAIRS
  set banks [macros_of $block fakeram7_64x256]
  if {[llength $banks] != 4} {
    fail "[llength $banks] fakeram7_64x256 banks, planned 4"
  } else {
    foreach inst $banks side {west east west east} end {south south north north} {
      set box [$inst getBBox]
      set orient [$inst getOrient]
      set wanted [expr {$side eq "west" ? "MY" : "R0"}]
      set flush_x [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
      set flush_y [expr {$end eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
      if {$orient ne $wanted || !$flush_x || !$flush_y} {
        fail "[$inst getName] is $orient at [microns [$box xMin]] [microns [$box yMin]], wanted $wanted flush $side $end"
      } else {
        pass "[$inst getName] $orient flush $side $end"
      }
    }
  }

  # PIN BANDS
  set master [[ord::get_db] findMaster fakeram7_64x256]
  set band_low [microns [$master getHeight]]
  set band_high [expr {$die_height - $band_low}]
  check_pins {clu_*} west $band_low $band_high {M4 M6}
  foreach pattern {xbar_* ring_* scan_* test_mode core_* ring_clk} {
    check_pins $pattern east $band_low $band_high {M4 M6}
  }
} else {
  # SLICE PLACES
  set strip [config_value $config RBD_PORT_STRIP]
  set spine_left [expr {$strip + $slice_width}]
  set spine_right [expr {$die_width - $strip - $slice_width}]
  set north_bottom [expr {$die_height - $slice_height}]
  set places [dict create \
    u_slice0 [list $strip 0 R0] \
    u_slice1 [list $strip $north_bottom R0] \
    u_slice2 [list $spine_right 0 MY] \
    u_slice3 [list $spine_right $north_bottom MY]]
  dict for {name place} $places {
    lassign $place x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
      continue
    }
    set box [$inst getBBox]
    set at_x [microns [$box xMin]]
    set at_y [microns [$box yMin]]
    if {[$inst getOrient] ne $orient || abs($at_x - $x) > 1e-6 || abs($at_y - $y) > 1e-6} {
      fail "$name is [$inst getOrient] at $at_x $at_y, wanted $orient at $x $y"
    } elseif {![on_grid $at_x 1.728] || ![on_grid $at_y 8.64]} {
      fail "$name origin $at_x $at_y is off the grid"
    } else {
      pass "$name $orient at $at_x $at_y"
    }
  }

  # KEEP-OUT
  set centre_x [expr {$die_width / 2}]
  set centre_y [expr {0.3 * $die_height}]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([microns [$box getDX]] - 10) < 0.01 && abs([microns [$box getDY]] - 30) < 0.01} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    fail "no 10 x 30 um placement blockage"
  } else {
    set box_x [expr {[microns [$keepout xMin]] + 5}]
    set box_y [expr {[microns [$keepout yMin]] + 15}]
    if {abs($box_x - $centre_x) > 0.1 || abs($box_y - $centre_y) > 0.3} {
      fail "keep-out centred at $box_x $box_y, wanted $centre_x $centre_y"
    } else {
      pass "keep-out centred at $box_x $box_y"
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$keepout xMax] && [$keepout xMin] < [$cell xMax] && [$cell yMin] < [$keepout yMax] && [$keepout yMin] < [$cell yMax]} {
        incr intruders
        if {$intruders <= 3} {
          fail "[$inst getName] lies in the keep-out"
        }
      }
    }
    if {!$intruders} {
      pass "keep-out clear of cells"
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5} {
      if {$layer ni $blocked} {
        fail "keep-out has no $layer routing blockage"
      }
    }
    if {"M6" in $blocked || "M7" in $blocked} {
      fail "keep-out blocks M6 or M7, which the spine's wires need"
    }
  }

  # PIN EDGES
  set south_layers {M5 M7}
  foreach pattern {spill_* ring_* scan_* test_mode core_* ring_clk} {
    check_pins $pattern south $spine_left $spine_right $south_layers
  }
  set band_low 0
  # The constant bin bits of each cluster port lie in the channel between the slices.
  check_pins {clu0_*} west 0 $north_bottom {M4 M6}
  check_pins {clu1_*} west $slice_height $die_height {M4 M6}
  check_pins {clu2_*} east 0 $north_bottom {M4 M6}
  check_pins {clu3_*} east $slice_height $die_height {M4 M6}

  # PORT BUFFERS
  # Every cluster port that meets a slice pin has one buffer in its edge's strip, within a
  # few rows of the port's level.
  set strip_dbu [ord::microns_to_dbu $strip]
  set die_right [[$block getDieArea] xMax]
  set buffered 0
  set astray 0
  foreach port [$block getBTerms] {
    if {![regexp {^clu(\d)_} [$port getName]] || [$port getNet] eq "NULL"} continue
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
      if {[string match u_slice* [[$iterm getInst] getName]]} {
        set buffer slice
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set buffer tie
        break
      } else {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer in {"" tie slice}} {
      if {$buffer eq "slice"} {
        incr astray
        if {$astray <= 3} {
          fail "[$port getName] meets its slice pin with no buffer"
        }
      }
      continue
    }
    set box [$buffer getBBox]
    set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
    set inside [expr {[$box xMax] <= $strip_dbu || [$box xMin] >= $die_right - $strip_dbu}]
    if {!$inside || abs([$box yMin] - $port_y) > [ord::microns_to_dbu 2.0]} {
      incr astray
      if {$astray <= 3} {
        fail "buffer [$buffer getName] of [$port getName] lies outside its strip or off the port's level"
      }
      continue
    }
    incr buffered
  }
  if {!$astray && $buffered} {
    pass "$buffered cluster ports buffered in the port strips"
  } elseif {!$buffered} {
    fail "no cluster port buffer found"
  }
}

set lengths [check_chains $block $scan_first $scan_count $other_chains]
if {[info exists ::env(RBD_CHAINS_OUT)]} {
  set handle [open $::env(RBD_CHAINS_OUT) w]
  puts $handle $lengths
  close $handle
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

set out [setting RBD_OUT]
file mkdir $out

# LIMITS
# Figures of the specification, and the two that it leaves open (see the skew section).
set slice_outline {114.048 190.08}
set utilization_plan 54.0        ;# cells and macros over the core
set pair_channel_min 16.0        ;# bank registers and collars of a pair at 60% density
set slice_channel_max 10.0       ;# between north and south slices
set slvt_max 28.0
set macro_slack_min 45.0
set chain_max 800
set chain_spread 0.10
set period 909.0
set spine_skew_max [expr {0.2 * $period / 2}]
set cluster_skew_max [expr {0.05 * $period}]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc physical_only {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Standard-cell count and area, and the SLVT share of both, of the level's own cells.
proc vt_share {block level} {
  global slvt_max
  set cells 0
  set area 0.0
  set slvt_cells 0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [physical_only $master] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $size}]
    }
  }
  if {!$cells} {
    puts "CHECK FAIL slvt_$level no standard cells"
    return
  }
  set by_count [expr {100.0 * $slvt_cells / $cells}]
  set by_area [expr {100.0 * $slvt_area / $area}]
  puts [format "RESULT ${level}_cells %d" $cells]
  puts [format "RESULT ${level}_slvt_cells %d" $slvt_cells]
  puts [format "RESULT ${level}_slvt_count_pct %.2f" $by_count]
  puts [format "RESULT ${level}_slvt_area_pct %.2f" $by_area]
  set verdict [expr {$by_area <= $slvt_max ? "PASS" : "FAIL"}]
  puts [format "CHECK %s slvt_%s %.2f%% of the cell area (%.2f%% of %d cells) against %.0f%%" \
    $verdict $level $by_area $by_count $cells $slvt_max]
}

# SCAN TRACING
# Scan inputs reached from a net through buffers and inverters that repair put in.
proc scan_loads {net} {
  set loads {}
  set ports {}
  set pins {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend pins "[$inst getName]/$pin"
      } elseif {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $loads $ports $pins]
}

# Flops from a scan input net to the first port or block pin, and where the chain ends.
proc trace_chain {net} {
  set flops 0
  for {set guard 0} {$guard < 100000} {incr guard} {
    lassign [scan_loads $net] loads ports pins
    if {[llength $loads] > 1} {
      return [list $flops "forks at [$net getName]"]
    }
    if {![llength $loads]} {
      return [list $flops [concat $ports $pins]]
    }
    set next [lindex $loads 0]
    if {[string match SDFH* [[$next getMaster] getName]]} {
      incr flops
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      return [list $flops "open after [$next getName]"]
    }
  }
  return [list $flops "does not end"]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return ""
  }
  return [$port getNet]
}

proc scan_flops {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Chains that start and end on the level's own scan ports, with their lengths.
proc own_chains {block level first count} {
  set lengths {}
  set traced 0
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [port_net $block "scan_in\[$index\]"]
    if {$net eq ""} {
      puts "CHECK FAIL chain_${level}_$index scan_in\[$index\] is not connected"
      lappend lengths 0
      continue
    }
    lassign [trace_chain $net] flops ends
    if {"scan_out\[$index\]" ni $ends} {
      puts "CHECK FAIL chain_${level}_$index ends on {$ends} after $flops flops, not on scan_out\[$index\]"
    }
    lappend lengths $flops
    incr traced $flops
  }
  set total [scan_flops $block]
  if {$traced != $total} {
    puts "CHECK FAIL chains_$level chains hold $traced of $total scan flops"
  } else {
    puts "CHECK PASS chains_$level chains hold all $total scan flops"
  }
  puts "RESULT ${level}_chains $lengths"
  return $lengths
}

# PARTS
# Each part runs in a session of its own, since a session holds one database and one mode.
set part [expr {[info exists ::env(RBD_PART)] ? $::env(RBD_PART) : "all"}]
set package [readable $root/rtl/rbd_pkg.sv]
set handle [open $package]
set package_text [read $handle]
close $handle
foreach name {SLICE_CHAINS SPINE_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $package_text -> chains($name)]} {
    stop "$name is not declared in $package"
  }
}

if {$part eq "slice"} {
  read_db [readable [setting RBD_SLICE_ODB]]
  set block [ord::get_db_block]
  if {[$block getName] ne "rbd_slice"} {
    stop "[$block getName] is not rbd_slice"
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # OUTLINE
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  lassign $slice_outline plan_width plan_height
  puts [format "RESULT slice_outline_um %.3f x %.3f" $width $height]
  puts [format "RESULT slice_aspect %.3f" [expr {$height / $width}]]
  if {abs($width - $plan_width) > 0.001 || abs($height - $plan_height) > 0.001} {
    puts "CHECK FAIL outline $width x $height um, the specification has $plan_width x $plan_height"
  } else {
    puts [format "CHECK PASS outline %.3f x %.3f um, aspect %.3f against 5:3 (%.3f)" $width $height \
      [expr {$height / $width}] [expr {5.0 / 3}]]
  }

  # UTILIZATION
  # Taps count as standard cells, fillers and decaps do not.
  set cell_area 0.0
  set macro_area 0.0
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $size}]
      lappend banks $inst
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $size}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set free_area [expr {$core_area - $macro_area}]
  set without_macros [expr {100.0 * $cell_area / $free_area}]
  puts [format "RESULT slice_cell_area_um2 %.1f" $cell_area]
  puts [format "RESULT slice_macro_area_um2 %.1f" $macro_area]
  puts [format "RESULT slice_core_area_um2 %.1f" $core_area]
  puts [format "RESULT slice_utilization_free_pct %.2f" $without_macros]
  puts [format "RESULT slice_utilization_pct %.2f" $with_macros]
  set verdict [expr {$with_macros <= $utilization_plan ? "PASS" : "FAIL"}]
  puts [format "CHECK %s utilization %.2f%% (cells and macros over the core) against %.0f%%, %.2f%% of the core less macros" \
    $verdict $with_macros $utilization_plan $without_macros]

  # CHANNELS
  if {[llength $banks] != 4} {
    puts "CHECK FAIL channels [llength $banks] macros, planned 4"
  } else {
    set boxes {}
    foreach inst $banks {
      set box [$inst getBBox]
      lappend boxes [list [string map {\\ ""} [$inst getName]] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    set boxes [lsort -real -index 2 $boxes]
    set south [lsort -real -index 1 [lrange $boxes 0 1]]
    set north [lsort -real -index 1 [lrange $boxes 2 3]]
    set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    lassign $core_box left bottom right top
    foreach pair [list $south $north] end {south north} {
      lassign $pair west east
      set channel [expr {[lindex $east 1] - [lindex $west 3]}]
      puts [format "RESULT slice_channel_%s_um %.3f" $end $channel]
      set verdict [expr {$channel >= $pair_channel_min ? "PASS" : "FAIL"}]
      puts [format "CHECK %s channel_%s %.3f um between %s and %s, at least %.0f um" $verdict $end $channel \
        [lindex $west 0] [lindex $east 0] $pair_channel_min]
    }
    set band [expr {min([lindex $north 0 2], [lindex $north 1 2]) - max([lindex $south 0 4], [lindex $south 1 4])}]
    puts [format "RESULT slice_middle_band_um %.3f" $band]
    foreach box $boxes {
      lassign $box name x0 y0 x1 y1
      puts [format "RESULT slice_edge_gaps_um %s west %.3f east %.3f south %.3f north %.3f" $name \
        [expr {$x0 - $left}] [expr {$right - $x1}] [expr {$y0 - $bottom}] [expr {$top - $y1}]]
    }
  }

  vt_share $block slice
  set lengths [own_chains $block slice 0 $chains(SLICE_CHAINS)]
  exit 0
}

if {$part eq "top"} {
  read_db [readable [setting RBD_TOP_ODB]]
  set block [ord::get_db_block]
  if {[$block getName] ne "rbd_top"} {
    stop "[$block getName] is not rbd_top"
  }
  vt_share $block top

  # SLICE CHANNELS
  foreach pair {{u_slice0 u_slice1} {u_slice2 u_slice3}} {
    lassign $pair lower upper
    set low [$block findInst $lower]
    set high [$block findInst $upper]
    if {$low eq "NULL" || $high eq "NULL"} {
      puts "CHECK FAIL slice_channel no instance $lower or $upper"
      continue
    }
    set gap [microns [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
    puts [format "RESULT top_channel_%s_%s_um %.3f" $lower $upper $gap]
    set verdict [expr {$gap <= $slice_channel_max ? "PASS" : "FAIL"}]
    puts [format "CHECK %s slice_channel %.3f um between %s and %s, at most %.0f um" $verdict $gap $lower $upper $slice_channel_max]
  }

  # SLICE CHAINS AT THE TOP
  # Each slice chain runs from its top scan input to the slice pin and back to its top scan output.
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  set faults 0
  foreach name $slices number {0 1 2 3} {
    for {set chain 0} {$chain < $chains(SLICE_CHAINS)} {incr chain} {
      set index [expr {$number * $chains(SLICE_CHAINS) + $chain}]
      set net [port_net $block "scan_in\[$index\]"]
      set ends {}
      if {$net ne ""} {
        lassign [trace_chain $net] flops ends
      }
      if {"$name/scan_in\[$chain\]" ni $ends || $flops} {
        puts "CHECK FAIL chain_top_$index scan_in\[$index\] reaches {$ends}, not $name/scan_in\[$chain\] alone"
        incr faults
      }
      set inst [$block findInst $name]
      set iterm [$inst findITerm "scan_out\[$chain\]"]
      set ends {}
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lassign [trace_chain [$iterm getNet]] flops ends
      }
      if {"scan_out\[$index\]" ni $ends || $flops} {
        puts "CHECK FAIL chain_top_$index $name/scan_out\[$chain\] reaches {$ends}, not scan_out\[$index\] alone"
        incr faults
      }
    }
  }
  if {!$faults} {
    puts "CHECK PASS slice_chains_at_top every slice chain joins its top scan ports"
  }
  own_chains $block spine [expr {4 * $chains(SLICE_CHAINS)}] $chains(SPINE_CHAINS)
  exit 0
}

if {$part eq "macros"} {
  set mode [setting SIGNOFF_MODE]
  source $root/flow/scripts/kit_libs.tcl
  set libs [kit_libs SS]
  if {[info exists ::env(RBD_MACRO_LIB)]} {
    lset libs end [readable $::env(RBD_MACRO_LIB)]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db [readable [setting RBD_SLICE_ODB]]
  set sdc [readable [setting RBD_SLICE_SDC $root/flow/rbd_slice/rbd_slice.sdc]]
  if {[info exists ::env(RBD_SLICE_SPEF)] && $::env(RBD_SLICE_SPEF) ne ""} {
    set label RESULT
    read_spef [readable $::env(RBD_SLICE_SPEF)]
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  } else {
    # Placed database: ideal clocks and placement-estimated parasitics.
    set label ESTIMATE
    read_sdc $sdc
    source $root/flow/scripts/parasitics.tcl
    estimate_parasitics -placement
  }

  set macros [get_cells -filter "ref_name == fakeram7_64x256" *]
  if {[llength $macros] != 4} {
    stop "[llength $macros] fakeram7_64x256 instances in the slice, expected 4"
  }
  set worst_all 1e30
  foreach macro $macros {
    set name [get_full_name $macro]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[$pin port_name] ne "clk"} {
        lappend inputs $pin
      }
    }
    foreach direction {into out_of} {
      if {$direction eq "into"} {
        set ends [find_timing_paths -to $inputs -path_delay max -group_path_count 1]
      } else {
        set ends [find_timing_paths -from $macro -path_delay max -group_path_count 1]
      }
      if {![llength $ends]} {
        puts "CHECK FAIL macro_${mode} no timed path $direction $name"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set worst_all [expr {min($worst_all, $slack)}]
      set verdict [expr {$slack >= $macro_slack_min ? "PASS" : "FAIL"}]
      puts [format "$label macro_%s_%s %s %.1f ps from %s to %s" $mode $direction $name $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      puts [format "CHECK %s macro_%s %s %s slack %.1f ps, at least %.0f ps" $verdict $mode $direction $name $slack $macro_slack_min]
      report_checks -path_delay max -fields {slew cap fanout} \
        {*}[expr {$direction eq "into" ? [list -to $inputs] : [list -from $macro]}] \
        >> $out/macro_paths_$mode.txt
    }
  }
  puts [format "$label macro_%s_worst_ps %.1f" $mode $worst_all]
  if {$label eq "ESTIMATE"} {
    puts "CHECK FAIL macro_$mode placement estimate with ideal clocks decides nothing"
  }
  exit 0
}

if {$part ne "all"} {
  stop "unknown part $part"
}

# SESSIONS
set results {}
set failures {}
proc run_part {name args} {
  global script out results failures
  set log $out/layout_$name.log
  set start [clock seconds]
  set status [catch {
    exec env RBD_PART=[lindex [split $name _] 0] {*}$args [info nameofexecutable] -exit -no_init \
      -threads [setting RBD_THREADS 1] $script > $log 2>@1
  } message]
  set handle [open $log]
  set lines [split [read $handle] "\n"]
  close $handle
  set checks 0
  foreach line $lines {
    if {[regexp {^CHECK (PASS|FAIL) (.*)$} $line -> verdict text]} {
      incr checks
      puts "$verdict $text"
      if {$verdict eq "FAIL"} {
        lappend failures $text
      }
    } elseif {[regexp {^(RESULT|ESTIMATE) (\S+) (.*)$} $line -> kind key value]} {
      dict set results $key $value
      puts "$kind $key $value"
    } elseif {[regexp {^FAIL (.*)$} $line -> text]} {
      lappend failures "$name: $text"
      puts "FAIL $name: $text"
    }
  }
  if {$status} {
    lappend failures "$name session failed ($log)"
    puts "FAIL $name session failed ($log)"
  } elseif {!$checks} {
    lappend failures "$name session judged nothing ($log)"
    puts "FAIL $name session judged nothing ($log)"
  }
  puts "$name: [expr {[clock seconds] - $start}] s"
}

run_part slice
run_part top
run_part macros_func SIGNOFF_MODE=func
run_part macros_bist SIGNOFF_MODE=bist

# CHAINS ACROSS LEVELS
# Four copies of the slice chains and the spine chains are balanced together.
if {[dict exists $results slice_chains] && [dict exists $results spine_chains]} {
  set all [concat [dict get $results slice_chains] [dict get $results slice_chains] \
    [dict get $results slice_chains] [dict get $results slice_chains] [dict get $results spine_chains]]
  set longest [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  puts "RESULT chains_all [llength $all] chains of $shortest to $longest flops"
  if {$longest > $chain_max} {
    lappend failures "chain of $longest flops, above $chain_max"
    puts "FAIL chains longest $longest flops, above $chain_max"
  } elseif {$shortest < (1 - $chain_spread) * $longest} {
    lappend failures "chains of $shortest to $longest flops, more than 10% apart"
    puts "FAIL chains $shortest to $longest flops, more than 10% apart"
  } else {
    puts "PASS chains $shortest to $longest flops over both levels, at most $chain_max and within 10%"
  }
} else {
  lappend failures "chain lengths missing"
  puts "FAIL chains lengths missing from a level"
}

# PORT REGISTER CLOCKS
# Each side of a spine link keeps 40% of the period, and the remaining 20% (182 ps) covers
# the wire across the spine and the skew, so half of it goes to skew: at most 91 ps between
# the registers at the two ends of a link. The cluster budget leaves no skew share
# (320 + 20 + 539 + 30 = 909 ps), so the slice's cluster registers are held to the 5% of the
# period (45 ps) that a level's own port registers may stand from its mean, here the mean of
# the spine's registers, from which the top's cluster budgets count.
set flat [setting RBD_FLAT_OUT]
foreach corner {SS FF} {
  set table $flat/port_clocks_$corner.tsv
  if {![file readable $table]} {
    lappend failures "no port clock table for $corner"
    puts "FAIL skew no port clock table $table (run flat_timing.tcl in func first)"
    continue
  }
  set handle [open $table]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![regexp {^# (\S+) (\S+) spine_mean_ps (\S+)$} [lindex $lines 0] -> source clocks spine_mean]} {
    lappend failures "port clock table $table has no header"
    puts "FAIL skew $table has no header"
    continue
  }
  if {$clocks ne "propagated"} {
    lappend failures "port clocks at $corner are ideal"
    puts "FAIL skew $corner: the flat run had ideal clocks (development inputs), so skew is not measured"
    continue
  }
  set groups {}
  set rows 0
  foreach line [lrange $lines 2 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 5]]} {
      lappend failures "unparsed line in $table"
      puts "FAIL skew unparsed line in $table: $line"
      continue
    }
    lassign $fields slice link register inside other outside
    set skew [expr {$outside - $inside}]
    dict lappend groups "$slice $link" [list $skew $inside $outside $register $other]
    incr rows
  }
  if {!$rows} {
    lappend failures "port clock table $table is empty"
    puts "FAIL skew $table is empty"
    continue
  }
  puts [format "RESULT port_clock_%s spine_mean_ps %.1f" $corner $spine_mean]
  dict for {key entries} $groups {
    lassign $key slice link
    set limit [expr {[string match xbar* $link] ? $spine_skew_max : $cluster_skew_max}]
    set worst [lindex $entries 0]
    foreach entry $entries {
      if {abs([lindex $entry 0]) > abs([lindex $worst 0])} {
        set worst $entry
      }
    }
    set insides [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set outsides [lsort -real [lmap entry $entries {lindex $entry 2}]]
    puts [format "RESULT port_clock_%s %s %s pairs %d slice_insertion_ps %.1f..%.1f other_insertion_ps %.1f..%.1f worst_skew_ps %.1f" \
      $corner $slice $link [llength $entries] [lindex $insides 0] [lindex $insides end] \
      [lindex $outsides 0] [lindex $outsides end] [lindex $worst 0]]
    if {abs([lindex $worst 0]) > $limit} {
      lappend failures "$corner $slice $link skew [lindex $worst 0] ps"
      puts [format "FAIL skew %s %s %s %.1f ps between %s and %s, limit %.0f ps" $corner $slice $link \
        [lindex $worst 0] [lindex $worst 3] [lindex $worst 4] $limit]
    } else {
      puts [format "PASS skew %s %s %s at most %.1f ps, limit %.0f ps" $corner $slice $link [expr {abs([lindex $worst 0])}] $limit]
    }
  }
}

if {[llength $failures]} {
  puts "FAIL layout check: [llength $failures] faults"
  exit 1
}
puts "PASS layout check"
exit 0

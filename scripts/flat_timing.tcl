# Run under sta, not openroad: OpenROAD's hierarchical link leaves every net that crosses a
# slice pin without the other level's parasitics, while OpenSTA joins the two SPEF halves at
# the slice pin. The annotation is checked below, so a session that loses them fails.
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

set top_netlist [setting RBD_TOP_NETLIST]
set slice_netlist [setting RBD_SLICE_NETLIST]
set top_spef [setting RBD_TOP_SPEF]
set slice_spef [setting RBD_SLICE_SPEF]
set out [setting RBD_OUT]
set sdc [setting RBD_SDC $root/flow/rbd_top/rbd_top.sdc]
set estimate [expr {[info exists ::env(RBD_ESTIMATE)] && $::env(RBD_ESTIMATE) eq "1"}]
set label [expr {$estimate ? "ESTIMATE" : "FIGURE"}]
foreach path [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir $out

# SESSIONS
# One mode and one corner a session, since a second corner in one session mixes the
# latencies of generated clocks.
if {![info exists ::env(RBD_CORNER)]} {
  set failed 0
  set sessions 0
  set summary {}
  foreach mode [setting RBD_MODES "func bist shift"] {
    foreach corner [setting RBD_CORNERS "SS FF"] {
      set log $out/flat_${mode}_$corner.log
      set start [clock seconds]
      incr sessions
      set status [catch {
        exec env SIGNOFF_MODE=$mode RBD_CORNER=$corner [info nameofexecutable] -no_init -exit \
          -threads [setting RBD_THREADS 2] $script > $log 2>@1
      }]
      set seconds [expr {[clock seconds] - $start}]
      set handle [open $log]
      set lines [split [string trim [read $handle]] "\n"]
      close $handle
      foreach line $lines {
        if {[regexp "^$label " $line]} {
          lappend summary $line
        }
      }
      set last [lindex $lines end]
      puts "$mode $corner: $last ($seconds s, $log)"
      if {$status || ![string match "PASS *" $last]} {
        incr failed
      }
    }
  }
  puts [join $summary "\n"]
  if {$estimate} {
    puts "FAIL flat timing on development inputs (placement estimate, ideal clocks) decides nothing"
    exit 1
  }
  if {$failed} {
    puts "FAIL flat timing: $failed of $sessions sessions failed"
    exit 1
  }
  puts "PASS flat timing: no setup or hold violation in $sessions sessions"
  exit 0
}

set mode [setting SIGNOFF_MODE]
set corner $::env(RBD_CORNER)
if {$mode ni {func bist shift}} {
  stop "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}

# LIBRARIES AND NETLISTS
# The slice enters as its netlist, so its Liberty view is never read.
source $root/flow/scripts/kit_libs.tcl
set libs [kit_libs $corner]
if {[info exists ::env(RBD_MACRO_LIB)]} {
  lset libs end $::env(RBD_MACRO_LIB)
}
foreach lib $libs {
  if {![file readable $lib]} {
    stop "cannot read $lib"
  }
  read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design rbd_top]} {
  stop "rbd_top does not link"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach name $slices {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rbd_slice" || ![get_property $cell is_hierarchical]} {
    stop "$name is not a linked rbd_slice netlist"
  }
}

# PARASITICS
# The parasitics are read once, ahead of the constraints, so that the port budgets count from
# the extracted clock arrival. A second read adds to the networks of the nets that cross the
# slice pins instead of replacing them.
read_spef $top_spef
foreach name $slices {
  read_spef -path $name $slice_spef
}

# Only drivers that drive nothing (unused input ports, dummy loads of the clock tree) may stay
# without parasitics.
set annotation $out/annotation_${mode}_${corner}.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] "\n"]
close $handle
set counts {}
set faults {}
set section ""
set driver ""
set partial [dict create]
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
    set section $kind
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partially unannotated"} {
    set driver $name
    dict set partial $driver {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partially unannotated" && $driver ne ""} {
    dict lappend partial $driver $name
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend faults $name
      continue
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load]} {
        lappend faults $name
        break
      }
    }
    $connected finish
  }
}
if {[dict size $counts] != 2} {
  stop "report_parasitic_annotation gave no counts ($annotation)"
}
# A cluster port lies on its slice's pin at the die edge, so its net has no wire and no top-level
# parasitics, and only the slice's half is annotated. Those nets are the only partial ones
# allowed: an input port whose unannotated loads all lie in its own slice, or a driver in a
# slice whose only unannotated load is that slice's cluster port. Any other is a fault.
set abutting 0
dict for {name loads} $partial {
  if {[regexp {^clu(\d)_} $name -> n]} {
    set ok [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {![string match "u_slice$n/*" $load]} {
        set ok 0
      }
    }
  } elseif {[regexp {^u_slice(\d)/} $name -> n]} {
    set ok [expr {[llength $loads] == 1 && [regexp "^clu${n}_" [lindex $loads 0]]}]
  } else {
    set ok 0
  }
  if {!$ok} {
    stop "driver $name partially annotated, and not an abutting cluster port ($annotation)"
  }
  incr abutting
}
if {$abutting != [dict get $counts {partially unannotated}]} {
  stop "[dict get $counts {partially unannotated}] drivers partially annotated, $abutting of them read ($annotation)"
}
if {$abutting > 0} {
  puts "annotation: $abutting abutting cluster port nets carry only the slice's parasitics"
}
if {[llength $faults]} {
  stop "[llength $faults] loaded drivers without parasitics, first [lindex $faults 0] ($annotation)"
}
puts "annotation: every loaded driver annotated, [dict get $counts unannotated] drivers without loads left out"

# CONSTRAINTS
if {!$estimate} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
if {$mode eq "shift" && [setting RBD_SHIFT_CASE pins] ne "ports"} {
  # With scan_en held at 1 on the port, OpenSTA passes no clock edge through the clock gates
  # and every register behind one goes untimed. The route gate's shift sessions put the
  # constants on the scan flops' SE pins instead (shift_case.tcl), and so does this one.
  # RBD_SHIFT_CASE=ports reads the SDC as it stands, for the check's self-test.
  if {[info commands utl::info] eq ""} {
    namespace eval utl {
      proc info {tool id message} {
        puts "\[INFO $tool-$id\] $message"
      }
    }
  }
  source $root/flow/scripts/shift_case.tcl
  rbd_shift_case_begin
  read_sdc $sdc
  rbd_shift_case_end
} else {
  read_sdc $sdc
}
# The top's constraints time each slice by its view and never name the bank macro, which has
# only a typical view. It gets the slice constraints' doubled derate here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# SLACK FIGURES
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set failures {}
set figures "$label $mode $corner"

# CLOCKS AND ENDPOINTS
# Every register must receive its clock and every endpoint must be constrained, or its checks
# are silently missing from the figures below.
# The arrivals exist only once the timing is updated.
sta::worst_slack_cmd max
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr registers
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {!$registers} {
  stop "no register found"
}
set handle [open $out/unclocked_${mode}_$corner.txt w]
puts $handle [join $unclocked "\n"]
close $handle
append figures " registers $registers unclocked [llength $unclocked]"
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] of $registers registers without a clock, first [lindex $unclocked 0]"
}

sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set report [sta::redirect_string_end]
set handle [open $out/check_setup_${mode}_$corner.txt w]
puts -nonewline $handle $report
close $handle
set unconstrained 0
foreach line [split $report "\n"] {
  if {[string trim $line] eq "" || [regexp {^  \S} $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    incr unconstrained $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    lappend failures "check_setup: $count unclocked register or latch pins"
  } else {
    stop "check_setup line not understood: $line"
  }
}
append figures " unconstrained_endpoints $unconstrained"
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints (check_setup_${mode}_$corner.txt)"
}
foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  if {abs($worst) > 1e-3} {
    stop "no $check path is timed"
  }
  append figures " ${check}_wns_ps [ps $worst] ${check}_tns_ps [ps $total] ${check}_violations $violations"
  if {$worst < 0} {
    lappend failures "$check WNS [ps $worst] ps, $violations endpoints"
  }
}
report_checks -path_delay max -group_path_count 20 -format end > $out/worst_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/worst_${mode}_$corner.txt
report_checks -path_delay min_max -fields {slew cap fanout} >> $out/worst_${mode}_$corner.txt

# PATHS ACROSS THE SLICE BOUNDARY
set boundary_file $out/boundary_${mode}_$corner.txt
set handle [open $boundary_file w]
close $handle
foreach name $slices {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $name/* -filter "direction == $direction"] {
      if {[$pin port_name] ni {core_clk ring_clk}} {
        lappend pins $pin
      }
    }
    foreach check {setup hold} side {max min} {
      # The worst path through any of the pins is the worst through the pin of least slack.
      # A search through all the pins at once (find_timing_paths -through with every pin)
      # ran for 36 to 47 minutes in shift at FF without an end (runs rbd_top_eco_route and
      # rbd_top_eco2), so the pins' slacks are read one by one and the search goes through
      # the worst pin alone.
      # A hierarchical pin carries no slack of its own, so each pin is read at the leaf
      # pins outside the slice on its net: the driver of a slice input, the loads of a
      # slice output. A driver's slack also counts paths to its other loads, so the pin
      # chosen can miss the worst one by that much; the path reported is exact.
      set leaf_direction [expr {$direction eq "input" ? "output" : "input"}]
      set worst_pin ""
      set worst_slack ""
      foreach pin $pins {
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          if {[get_property $leaf is_hierarchical]} continue
          if {[get_property $leaf direction] ne $leaf_direction} continue
          set slack [get_property $leaf slack_$side]
          if {$slack eq "" || $slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e29} continue
          if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin $pin
          }
        }
      }
      if {$worst_pin eq "" && [llength $pins]} {
        stop "boundary $name ${direction}s $check: no leaf pin outside the slice reads a slack"
      }
      set ends [expr {$worst_pin eq "" ? {} :
        [find_timing_paths -through $worst_pin -path_delay $side -group_path_count 1]}]
      if {![llength $ends]} {
        puts "boundary $name ${direction}s $check: no timed path"
        continue
      }
      set end [lindex $ends 0]
      puts [format "boundary %s %ss %s slack_ps %.1f from %s to %s" $name $direction $check \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      report_checks -through $worst_pin -path_delay $side -fields {slew cap fanout} >> $boundary_file
    }
  }
}

# PORT REGISTER CLOCKS
# Clock arrival at the slice's registers beside its spine and cluster pins, and at the
# register on the other side of each link, as the mean of the early and late arrival of
# the rising edge, in the way the port budgets count it.
proc clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [$pin instance]
  foreach name {CLK clk} {
    set found [$cell find_pin $name]
    if {$found ne "NULL" && $found ne ""} {
      return $found
    }
  }
  return ""
}

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {[sta::time_sta_ui [tcl::mathop::+ {*}$times]] / 2.0}]
}

if {$mode eq "func"} {
  # The top's port budgets count from the mean arrival at the spine's registers.
  set spine_times {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name]} {
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      lappend spine_times $time
    }
  }
  if {![llength $spine_times]} {
    stop "no spine register has a clock arrival"
  }
  set spine_mean [expr {[tcl::mathop::+ {*}$spine_times] / [llength $spine_times]}]
  # Each slice's core_clk pin and the mean of its core_clk registers behind it, against which
  # the top's tree stage balances the spine (RBD_SLICE_INSERTION_PS).
  foreach name $slices {
    # The slice pin is hierarchical here, so it reads at the leaf pins inside that it drives.
    set pin_times {}
    set nets [concat [get_nets -quiet -of_objects [get_pins $name/core_clk]] [get_nets -quiet $name/core_clk]]
    foreach leaf [get_pins -quiet -of_objects $nets] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
      if {![string match $name/* [get_full_name $leaf]]} continue
      set time [arrival $leaf]
      if {$time ne ""} {
        lappend pin_times $time
      }
    }
    set pin_time [expr {[llength $pin_times] ? [tcl::mathop::+ {*}$pin_times] / [llength $pin_times] : ""}]
    set slice_times {}
    foreach pin [all_registers -clock_pins] {
      if {![string match $name/* [get_full_name $pin]]} continue
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] core_clk] < 0} continue
      set time [arrival $pin]
      if {$time ne ""} {
        lappend slice_times $time
      }
    }
    if {$pin_time eq "" || ![llength $slice_times]} {
      stop "no clock arrival at $name/core_clk or its registers"
    }
    set slice_mean [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times]}]
    puts [format "FIGURE %s %s slice_clock %s pin_ps %.1f registers %d mean_ps %.1f insertion_ps %.1f spine_mean_ps %.1f" \
      $mode $corner $name $pin_time [llength $slice_times] $slice_mean [expr {$slice_mean - $pin_time}] $spine_mean]
  }

  set links {
    xbar_out {xbar_tx_valid xbar_tx_data* xbar_tx_hash* xbar_rx_ready xbar_credit_*}
    xbar_in {xbar_tx_ready xbar_rx_valid xbar_rx_flush xbar_rx_bin* xbar_rx_data*}
    clu_out {clu_ray_ready clu_pkt_*}
    clu_in {clu_ray_valid clu_ray_data* clu_pkt_credit}
  }
  set table $out/port_clocks_$corner.tsv
  set handle [open $table w]
  puts $handle "# [expr {$estimate ? {estimate ideal} : {extracted propagated}}] spine_mean_ps [format %.1f $spine_mean]"
  puts $handle "slice\tlink\tslice_register\tslice_arrival_ps\tother_side\tother_arrival_ps"
  set rows 0
  foreach name $slices {
    dict for {link patterns} $links {
      set pins [get_pins [lmap pattern $patterns {string cat $name/ $pattern}]]
      set ends [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set seen {}
      foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {[string match *_out $link]} {
          set inside $start
          set outside $finish
        } else {
          set inside $finish
          set outside $start
        }
        set inside_clock [clock_pin $inside]
        if {$inside_clock eq "" || ![string match $name/* [get_full_name $inside_clock]]} {
          continue
        }
        set outside_clock [clock_pin $outside]
        if {$outside_clock eq ""} {
          set other spine_mean
          set other_time $spine_mean
        } else {
          set other [get_full_name $outside_clock]
          set other_time [arrival $outside_clock]
        }
        set key "[get_full_name $inside_clock] $other"
        if {[dict exists $seen $key]} {
          continue
        }
        dict set seen $key 1
        set inside_time [arrival $inside_clock]
        if {$inside_time eq "" || $other_time eq ""} {
          stop "no clock arrival at [get_full_name $inside_clock] or $other"
        }
        puts $handle [format "%s\t%s\t%s\t%.1f\t%s\t%.1f" $name $link [get_full_name $inside_clock] $inside_time $other $other_time]
        incr rows
      }
    }
  }
  close $handle
  if {!$rows} {
    stop "no register pair found across the slice pins"
  }
  puts "port clocks: $rows register pairs in $table"
}

puts $figures
if {[llength $failures]} {
  puts "FAIL $mode $corner: [join $failures {; }]"
  exit 1
}
puts "PASS $mode $corner"
exit 0

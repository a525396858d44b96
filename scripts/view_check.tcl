# Slice view check: does the slice's timing view give each output the arrival that the slice
# itself gives with a load outside?
#
# The top times the slice through its Liberty view (flow/scripts/abstract.tcl). The view's
# clock-to-output arc is the arrival at the pin with the slice's own load plus the driver's
# delay table over the load outside; the resistance between the driver and the pin is left
# out. This check puts the same load on every output in two sessions of one corner:
#   - the slice itself (its database, the SDC without drivers, propagated clocks, its SPEF or a
#     placement estimate), derates lifted as the view writer lifts them;
#   - the view (the Liberty file that it writes) inside a wrapper whose wires are ideal.
# It fails where the view's arrival is earlier than the slice's by more than RBD_VIEW_TOLERANCE_PS
# on any output, or where an output has no arrival in either session.
#
# Settings: RBD_ODB, RBD_SPEF (optional), RBD_SDC, RBD_CORNER (slow, fast or typical),
# RBD_OUT (a folder), RBD_VIEW_LOAD_FF (the load, 30 fF unless given), RBD_VIEW_TOLERANCE_PS
# (5 ps unless given). The first session runs in openroad, the second in sta.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc stop {message} {
  puts "FAIL view check: $message"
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

set out [setting RBD_OUT]
set corner [setting RBD_CORNER]
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  stop "unknown corner $corner"
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set load [setting RBD_VIEW_LOAD_FF 30]
set tolerance [setting RBD_VIEW_TOLERANCE_PS 5]
source $root/flow/scripts/kit_libs.tcl

# Latest arrival at an output port of a path launched by the clock of its link (ring_clk for
# the ring outputs, core_clk for the rest), in ps, or "" where no such path reaches it.
proc port_arrival {name} {
  set clock [expr {[string match ring_out* $name] ? "ring_clk" : "core_clk"}]
  set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set point [lindex [get_property [lindex $ends 0] points] end]
  return [get_property $point arrival]
}

# Each output gets an output delay of 0 from its link's clock, the same in both sessions, so
# that every clocked path to it is timed.
proc port_delays {outputs} {
  foreach name $outputs {
    set clock [expr {[string match ring_out* $name] ? "ring_clk" : "core_clk"}]
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

proc output_names {} {
  set names {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

if {![info exists ::env(RBD_VIEW_SESSION)]} {
  # First session: the slice, and its view written as the flow writes it.
  file mkdir $out
  set odb [setting RBD_ODB]
  set sdc [setting RBD_SDC]
  foreach lib [kit_libs $kit_corner] {
    read_liberty $lib
  }
  read_db $odb
  if {[info exists ::env(RBD_VIEW_MOVE)] && $::env(RBD_VIEW_MOVE) ne ""} {
    # Self test: one output's driver moves the given distance towards the slice's centre,
    # as far from its pin as the flow once placed scan_out[7]'s. Only a placement estimate
    # sees the move.
    if {[info exists ::env(RBD_SPEF)] && $::env(RBD_SPEF) ne ""} {
      stop "RBD_VIEW_MOVE needs the placement estimate, not RBD_SPEF"
    }
    lassign $::env(RBD_VIEW_MOVE) moved_port distance
    set block [ord::get_db_block]
    set bterm [$block findBTerm $moved_port]
    if {$bterm eq "NULL"} {
      stop "no output $moved_port to move"
    }
    set inst [[[$bterm getNet] getFirstOutput] getInst]
    set die [$block getDieArea]
    set location [$inst getLocation]
    set dx [expr {([$die xMin] + [$die xMax]) / 2 - [lindex $location 0]}]
    set dy [expr {([$die yMin] + [$die yMax]) / 2 - [lindex $location 1]}]
    set scale [expr {[ord::microns_to_dbu $distance] / max(abs($dx) + abs($dy), 1.0)}]
    $inst setLocation [expr {int([lindex $location 0] + $dx * $scale)}] [expr {int([lindex $location 1] + $dy * $scale)}]
    puts "view check self test: [$inst getName], the driver of $moved_port, moved $distance um"
  }
  set ::env(RBD_ABSTRACT) 1
  if {[info exists ::env(RBD_SPEF)] && $::env(RBD_SPEF) ne ""} {
    # A routed slice: its tree and extraction, as the views are written.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(RBD_SPEF)
  } else {
    # A placed slice: ideal clocks, which both sessions share, and the placement estimate.
    read_sdc $sdc
    source $root/flow/scripts/parasitics.tcl
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  set view $out/view_$corner.lib
  write_timing_model -library_name view_check_$corner $view
  # The view writer sets the port loads and derates aside while it works, so both go here.
  unset_timing_derate
  set outputs [output_names]
  set_load -pin_load $load [get_ports $outputs]
  if {!([info exists ::env(RBD_SPEF)] && $::env(RBD_SPEF) ne "")} {
    # A port load drops the estimate of the port's net, so it is made again.
    estimate_parasitics -placement
  }
  port_delays $outputs
  set handle [open $out/slice_$corner.tsv w]
  foreach name $outputs {
    puts $handle "$name\t[port_arrival $name]"
  }
  close $handle

  # The wrapper: every slice port as a port of its own name.
  set widths {}
  set directions {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
        dict set widths $base $index
      }
    } else {
      set base $name
      dict set widths $base -1
    }
    dict set directions $base [get_property $port direction]
  }
  set handle [open $out/wrapper.v w]
  puts $handle "module view_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base top} $widths {
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    puts $handle "  [dict get $directions $base] $range$base;"
  }
  puts $handle "  rbd_slice u_slice ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  set status [catch {
    exec env RBD_VIEW_SESSION=1 sta -no_init -exit $script > $out/view_$corner.log 2>@1
  } message]
  set handle [open $out/view_$corner.log]
  set last [lindex [split [string trim [read $handle]] "\n"] end]
  close $handle
  if {$status || ![string match "PASS *" $last]} {
    puts "view session: $last"
    stop "the view session failed ($out/view_$corner.log)"
  }
  puts $last
  exit 0
}

# Second session: the view alone, with ideal wires.
foreach lib [kit_libs $kit_corner] {
  read_liberty $lib
}
read_liberty $out/view_$corner.lib
read_verilog $out/wrapper.v
link_design view_wrapper
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
# The view's arcs hold the slice's clock latency where it had one. Ideal clocks here would take
# the view's clock tree path off every arc, so the clocks are propagated, over ideal wires.
set_propagated_clock [all_clocks]
set outputs [output_names]
set_load -pin_load $load [get_ports $outputs]
port_delays $outputs

set slice {}
set handle [open $out/slice_$corner.tsv]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] name time
  dict set slice $name $time
}
close $handle

set handle [open $out/compare_$corner.tsv w]
puts $handle "output\tslice_ps\tview_ps\tview_early_ps"
set failures 0
set worst_name ""
set worst -1e9
set compared 0
foreach name $outputs {
  set view_time [port_arrival $name]
  if {![dict exists $slice $name]} {
    puts "FAIL $name: not in the slice session"
    incr failures
    continue
  }
  set slice_time [dict get $slice $name]
  if {$slice_time eq "" && $view_time eq ""} {
    # No clocked or constrained path reaches this output in either session.
    continue
  }
  if {$slice_time eq "" || $view_time eq ""} {
    puts "FAIL $name: arrival in one session only (slice '$slice_time', view '$view_time')"
    incr failures
    continue
  }
  set early [expr {$slice_time - $view_time}]
  puts $handle [format "%s\t%.1f\t%.1f\t%.1f" $name $slice_time $view_time $early]
  incr compared
  if {$early > $worst} {
    set worst $early
    set worst_name $name
  }
  if {$early > $tolerance} {
    puts [format "FAIL %s: the view's arrival is %.1f ps earlier than the slice's (%.1f against %.1f ps)" \
      $name $early $view_time $slice_time]
    incr failures
  }
}
close $handle
if {!$compared} {
  puts "FAIL view check: no output compared"
  exit 1
}
set summary [format "%d outputs at %s fF, corner %s: the view at most %.1f ps earlier than the slice (%s)" \
  $compared $load $::env(RBD_CORNER) $worst $worst_name]
if {$failures} {
  puts "FAIL view check: $failures outputs over $tolerance ps; $summary"
  exit 1
}
puts "PASS view check: $summary"
exit 0

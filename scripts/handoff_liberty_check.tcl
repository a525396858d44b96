foreach name {RBD_ROLE RBD_DESIGN RBD_CORNER RBD_NETLIST RBD_SDC RBD_PORTS RBD_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set role $::env(RBD_ROLE)
set design $::env(RBD_DESIGN)
set corner $::env(RBD_CORNER)
set needed [list $::env(RBD_NETLIST) $::env(RBD_SDC)]
if {$role eq "flat"} {
  if {![info exists ::env(RBD_SPEF)]} {
    puts "FAIL RBD_SPEF is not set"
    exit 1
  }
  lappend needed $::env(RBD_SPEF)
  if {[info exists ::env(RBD_SLICE_LIB)]} {
    lappend needed $::env(RBD_SLICE_LIB)
  }
} elseif {$role eq "model"} {
  foreach name {RBD_LIB RBD_TOLERANCE_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL $name is not set"
      exit 1
    }
  }
  lappend needed $::env(RBD_LIB) $::env(RBD_FIGURES)
} else {
  puts "FAIL RBD_ROLE is $role, not flat or model"
  exit 1
}
foreach path $needed {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

# The kit's cell libraries carry timing groups on output pins, which the reader skips.
suppress_msg 1212

# DESIGN
# The flat role times the routed netlist with its parasitics. The model role times the
# Liberty view alone, placed in a wrapper with the same ports.
source [file dirname [info script]]/../flow/scripts/kit_libs.tcl
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
if {$role eq "flat"} {
  if {[info exists ::env(RBD_SLICE_LIB)]} {
    read_liberty $::env(RBD_SLICE_LIB)
  }
  read_verilog $::env(RBD_NETLIST)
  link_design $design
} else {
  read_liberty $::env(RBD_LIB)
  set handle [open $::env(RBD_NETLIST)]
  set netlist [read $handle]
  close $handle
  set header [string first "module $design (" $netlist]
  set list_end [string first ");" $netlist $header]
  if {$header < 0 || $list_end < 0 || ![regexp -start $list_end -indices {\n\s*wire\s} $netlist body_end]} {
    puts "FAIL no module header of $design in $::env(RBD_NETLIST)"
    exit 1
  }
  set port_list [string range $netlist [expr {$header + [string length "module $design ("]}] [expr {$list_end - 1}]]
  set declarations [string range $netlist [expr {$list_end + 2}] [lindex $body_end 0]]
  set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
  set connections [lmap port $ports { format ".%s(%s)" $port $port }]
  set wrapper [file rootname $::env(RBD_FIGURES)]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${design}_model_top ([join $ports {, }]);"
  puts $handle [string trim $declarations]
  puts $handle "  $design u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_model_top
}

# CONSTRAINTS
# As the views were written: no drivers, propagated clocks, no source latency.
set ::env(RBD_ABSTRACT) 1
rename set_driving_cell held_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(RBD_SDC)
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if {$role eq "flat"} {
  read_spef $::env(RBD_SPEF)
}
set_clock_latency -source 0 [all_clocks]

# PORT FIGURES
# An output gives its latest and earliest arrival, an input the latest and earliest arrival
# that its worst setup and hold paths allow, all from the ideal clock edge at the clock port.
proc port_figures {port} {
  set direction [get_property $port direction]
  set figures {}
  foreach {kind side} {late max early min} {
    if {$direction eq "output"} {
      set ends [find_timing_paths -to $port -path_delay $side]
    } else {
      set ends [find_timing_paths -from $port -path_delay $side]
    }
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    if {$direction eq "output"} {
      set value [get_property [lindex $points end] arrival]
    } else {
      set start [get_property [lindex $points 0] arrival]
      set slack [get_property $end slack]
      set value [expr {$side eq "max" ? $start + $slack : $start - $slack}]
    }
    lappend figures "$direction $kind" [format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]]
  }
  return $figures
}

# write_timing_model leaves the derates out of the model, so the figures are taken twice:
# under the SDC's derates, as the chip will time the view, and without them, which is what
# the model holds.
set figures {}
foreach setting {derated nominal} {
  if {$setting eq "nominal"} {
    unset_timing_derate
  }
  foreach name $::env(RBD_PORTS) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      puts "FAIL $design has no port $name"
      exit 1
    }
    set port_figures [port_figures $port]
    if {![llength $port_figures]} {
      puts "FAIL no timed path at $name"
      exit 1
    }
    dict for {kind value} $port_figures {
      dict set figures "$setting $name $kind" $value
    }
  }
}

if {$role eq "flat"} {
  set handle [open $::env(RBD_FIGURES) w]
  dict for {key value} $figures {
    puts $handle "$key\t$value"
  }
  close $handle
  puts "HANDOFF flat figures of [llength $::env(RBD_PORTS)] ports written"
  exit 0
}

# COMPARISON
# The model has one clock-to-output arc an edge, the latest, so an output's earliest arrival
# is printed and not judged.
set tolerance $::env(RBD_TOLERANCE_PS)
set handle [open $::env(RBD_FIGURES)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set failures 0
set compared 0
puts [format "%-8s %-20s %-13s %9s %9s %7s  %s" setting port figure flat model diff judged]
foreach line $lines {
  if {![regexp {^(derated|nominal) (\S+) (input|output) (late|early)\t(-?[0-9.]+)$} $line -> setting name direction kind flat]} {
    puts "FAIL unreadable line in $::env(RBD_FIGURES): $line"
    exit 1
  }
  set key "$setting $name $direction $kind"
  if {![dict exists $figures $key]} {
    puts "FAIL the model has no figure for $key"
    incr failures
    continue
  }
  set value [dict get $figures $key]
  set diff [expr {$value - $flat}]
  set judged [expr {$setting eq "nominal" && !($direction eq "output" && $kind eq "early")}]
  puts [format "%-8s %-20s %-13s %9.1f %9.1f %7.1f  %s" $setting $name "$direction $kind" $flat $value $diff [expr {$judged ? "yes" : "no"}]]
  if {$judged} {
    incr compared
    if {abs($diff) > $tolerance} {
      puts "FAIL $name $direction $kind: the model gives $value ps against $flat ps flat"
      incr failures
    }
  }
}
if {$compared == 0 || $failures} {
  puts "LIBERTY CHECK FAILED: $failures of $compared judged figures off by more than $tolerance ps"
  exit 1
}
puts "LIBERTY CHECK PASSED: $compared judged figures of $design at $corner within $tolerance ps"
